"""Replace the entries of the named nets in a DEF's NETS section with the
entries of the same nets in another DEF (the routed scratch copy)."""

import sys


def net_entries(lines):
    """Return {name: (first, last)} line indexes of each entry in NETS."""
    entries = {}
    inside = False
    start = None
    for index, line in enumerate(lines):
        text = line.strip()
        if text.startswith("NETS "):
            inside = True
            continue
        if text == "END NETS":
            break
        if not inside:
            continue
        if text.startswith("- "):
            start = index
            name = text.split()[1]
        if start is not None and text.endswith(";"):
            entries[name] = (start, index)
            start = None
    return entries


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: splice_nets.py PATCHED_DEF ROUTED_DEF NETS OUT_DEF")
    patched_path, routed_path, nets_path, out_path = sys.argv[1:]
    with open(patched_path) as file:
        patched = file.readlines()
    with open(routed_path) as file:
        routed = file.readlines()
    with open(nets_path) as file:
        names = file.read().split()
    if not names:
        sys.exit("FAIL: no nets to splice")

    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)
    replacements = []
    for name in names:
        if name not in patched_entries or name not in routed_entries:
            sys.exit(f"FAIL: net {name} is missing from a DEF")
        first, last = routed_entries[name]
        entry = routed[first:last + 1]
        if not any("ROUTED" in line for line in entry):
            sys.exit(f"FAIL: net {name} has no wiring in {routed_path}")
        replacements.append((patched_entries[name], entry))

    # From the end, so that earlier indexes stay valid
    for (first, last), entry in sorted(replacements, key=lambda item: -item[0][0]):
        patched[first:last + 1] = entry
    with open(out_path, "w") as file:
        file.writelines(patched)
    print(f"spliced nets: {len(replacements)}")


if __name__ == "__main__":
    main()
