"""Rewrite a Verilator VCD into a form that OpenSTA's reader takes.

The reader stops with 'Error: stoll' on a 64-bit value whose top bit is set
(m_axis_tdata in the idle window of run r20) and on the bench's real
variables (trigger_time at 0 in the same window). Vectors of 64 bits or more
become 32-bit slices that keep the vector's name with their own bit range,
so every bit keeps its activity. Real variables belong to the bench and
carry no design activity, so they are dropped.

Usage: python3 tests/power/vcd_for_sta.py IN.vcd OUT.vcd
"""

import re
import sys

SLICE = 32


def fail(message):
    print(f"vcd_for_sta: {message}")
    sys.exit(1)


def extend(bits, width):
    if len(bits) >= width:
        return bits[-width:]
    fill = bits[0] if bits[0] in "xXzZ" else "0"
    return fill * (width - len(bits)) + bits


def main():
    if len(sys.argv) != 3:
        fail("usage: vcd_for_sta.py IN.vcd OUT.vcd")
    source, target = sys.argv[1], sys.argv[2]
    var_line = re.compile(r"^(\s*)\$var\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[(\d+)(?::(\d+))?\])?\s+\$end\s*$")
    used = set()
    wide = {}
    reals = set()
    header = []
    with open(source) as vcd:
        for line in vcd:
            header.append(line)
            match = var_line.match(line)
            if match:
                used.add(match.group(4))
            elif line.lstrip().startswith("$var"):
                fail(f"unparsed line: {line.strip()}")
            if "$enddefinitions" in line:
                break
        else:
            fail("no $enddefinitions")

        with open(target, "w") as out:
            for line in header:
                match = var_line.match(line)
                if match and match.group(2) == "real":
                    reals.add(match.group(4))
                    continue
                if not match or int(match.group(3)) < 64:
                    out.write(line)
                    continue
                indent, kind, width, code, name, high, low = match.groups()
                width = int(width)
                high = int(high) if high is not None else width - 1
                low = int(low) if low is not None else (high if match.group(6) is not None else 0)
                if abs(high - low) + 1 != width:
                    fail(f"range does not match the width: {line.strip()}")
                step = 1 if low <= high else -1
                known = wide.get(code)
                if known is not None and known[0] != width:
                    fail(f"identifier {code} has two widths")
                slices = []
                for index, start in enumerate(range(0, width, SLICE)):
                    size = min(SLICE, width - start)
                    new_code = f"{code}@{index}"
                    # a repeated identifier is the same signal in another scope
                    if known is None and new_code in used:
                        fail(f"identifier {new_code} is taken")
                    used.add(new_code)
                    # the last character of a value is bit low
                    slice_low = low + step * start
                    slice_high = low + step * (start + size - 1)
                    out.write(f"{indent}$var {kind} {size} {new_code} {name} [{slice_high}:{slice_low}] $end\n")
                    slices.append((new_code, start, size))
                if known is None:
                    wide[code] = (width, slices, {})

            changes = 0
            dropped = 0
            for line in vcd:
                if line[:1] in "rR":
                    parts = line.split()
                    if len(parts) != 2 or parts[1] not in reals:
                        fail(f"unparsed value: {line.strip()}")
                    dropped += 1
                    continue
                if line[:1] in "bB" and wide:
                    parts = line.split()
                    if len(parts) != 2:
                        fail(f"unparsed value: {line.strip()}")
                    entry = wide.get(parts[1])
                    if entry is not None:
                        width, slices, last = entry
                        bits = extend(parts[0][1:], width)
                        for new_code, start, size in slices:
                            value = bits[width - start - size:width - start]
                            if last.get(new_code) != value:
                                last[new_code] = value
                                out.write(f"b{value} {new_code}\n")
                        changes += 1
                        continue
                out.write(line)
    print(f"vcd_for_sta: {len(wide)} vectors of 64 bits or more cut into {SLICE}-bit slices, {changes} value changes rewritten, "
          f"{len(reals)} real variables with {dropped} values dropped")


if __name__ == "__main__":
    main()
