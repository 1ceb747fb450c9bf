#!/usr/bin/env python3
"""Cells and area by unit, from Yosys statistics of a synthesis that keeps the hierarchy"""

import argparse
import gzip
import json
import re
import sys


class ReportError(Exception):
    pass


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        starts = [(match.start(), match.group(1)) for match in
                  re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text)]
        if not starts:
            raise ReportError(f"no cells in {path}")
        for number, (start, name) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            # the kit leaves out the semicolon after some areas
            match = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", text[start:end])
            if not match:
                raise ReportError(f"cell {name} in {path} has no area")
            areas[name] = float(match.group(1))
    return areas


def read_outlines(paths):
    outlines = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        # a MACRO line with a name alone, not the property definitions
        found = list(re.finditer(r"^\s*MACRO\s+(\S+)\s*$", text, re.MULTILINE))
        if not found:
            raise ReportError(f"no macro in {path}")
        for match in found:
            size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text[match.end():], re.MULTILINE)
            if not size:
                raise ReportError(f"macro {match.group(1)} in {path} has no size")
            outlines[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return outlines


def read_stat(path):
    # Yosys writes its library messages ahead of the JSON.
    with open(path) as file:
        lines = file.read().splitlines()
    for number, line in enumerate(lines):
        if line.startswith("{"):
            try:
                data = json.loads("\n".join(lines[number:]))
            except json.JSONDecodeError as error:
                raise ReportError(f"{path} does not read as JSON: {error}")
            if "modules" not in data:
                raise ReportError(f"{path} has no modules")
            return {bare(name): module for name, module in data["modules"].items()}
    raise ReportError(f"no JSON in {path}")


def bare(name):
    return name[1:] if name.startswith("\\") else name


def is_flop(cell):
    return re.match(r"(DFF|SDF|DHL|DLL)", cell) is not None


class Census:
    def __init__(self):
        self.cells = 0
        self.flops = 0
        self.area = 0.0
        self.macros = {}
        self.by_type = {}

    def add_cell(self, cell, count, areas, macro_names):
        if cell not in areas:
            raise ReportError(f"cell type {cell} is neither a module nor a library cell")
        if cell in macro_names:
            self.macros[cell] = self.macros.get(cell, 0) + count
            return
        self.cells += count
        self.area += count * areas[cell]
        self.by_type[cell] = self.by_type.get(cell, 0) + count
        if is_flop(cell):
            self.flops += count

    def add(self, other):
        self.cells += other.cells
        self.flops += other.flops
        self.area += other.area
        for cell, count in other.macros.items():
            self.macros[cell] = self.macros.get(cell, 0) + count
        for cell, count in other.by_type.items():
            self.by_type[cell] = self.by_type.get(cell, 0) + count


class Instance:
    def __init__(self, path, module):
        self.path = path
        self.module = module
        self.base = module.split("$")[0]
        self.children = []
        self.own = Census()
        self.total = Census()

    def find(self, path):
        if self.path == path:
            return self
        for child in self.children:
            if path == child.path or path.startswith(child.path + "."):
                return child.find(path)
        raise ReportError(f"no instance {path}")


def path_of(name, top):
    # read_slang makes one module per instance and names it base$top.path.
    match = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*\$" + re.escape(top) + r"\.(.+)", name)
    if not match:
        raise ReportError(f"module {name} is not named after its instance")
    return match.group(1)


def build_tree(modules, top, areas, macro_names):
    if top not in modules:
        raise ReportError(f"top module {top} is not in the statistics")
    reached = set()

    def visit(name, path):
        if name in reached:
            raise ReportError(f"module {name} is instantiated more than once")
        reached.add(name)
        instance = Instance(path, name)
        for cell, count in modules[name]["num_cells_by_type"].items():
            cell = bare(cell)
            if cell in modules:
                if count != 1:
                    raise ReportError(f"{name} holds {count} instances of {cell}")
                child = visit(cell, path_of(cell, top))
                if path and not child.path.startswith(path + "."):
                    raise ReportError(f"{cell} sits in {name}, not under its own path")
                instance.children.append(child)
            else:
                instance.own.add_cell(cell, count, areas, macro_names)
        instance.total.add(instance.own)
        for child in instance.children:
            instance.total.add(child.total)
        instance.children.sort(key=lambda item: item.path)
        return instance

    root = visit(top, "")

    # Synthesis removes an instance whose outputs are all unloaded, but keeps
    # its module in the design.
    removed = []
    for name in sorted(set(modules) - reached):
        census = Census()
        for cell, count in modules[name]["num_cells_by_type"].items():
            if bare(cell) in modules:
                raise ReportError(f"unused module {name} holds submodules")
            census.add_cell(bare(cell), count, areas, macro_names)
        removed.append((path_of(name, top), census))
    return root, removed


def flop_kinds(modules, top):
    """Flops by kind before mapping, in the modules that the top reaches"""
    kinds = {"plain": 0, "enable": 0, "synchronous reset": 0, "reset and enable": 0}
    pending = [top]
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen:
            raise ReportError(f"module {name} is instantiated more than once")
        seen.add(name)
        for cell, count in modules[name]["num_cells_by_type"].items():
            cell = bare(cell)
            if cell in modules:
                pending.append(cell)
            elif re.fullmatch(r"\$_DFF_[NP]_", cell):
                kinds["plain"] += count
            elif re.fullmatch(r"\$_DFFE_[NP][NP]_", cell):
                kinds["enable"] += count
            elif re.fullmatch(r"\$_SDFF_[NP][NP][01]_", cell):
                kinds["synchronous reset"] += count
            elif re.fullmatch(r"\$_SDFFC?E_[NP][NP][01][NP]_", cell):
                kinds["reset and enable"] += count
            elif re.match(r"\$_(DFF|SDFF|DLATCH|SR|ALDFF|DFFSR)", cell):
                raise ReportError(f"flop kind {cell} in {name} is not expected")
    return kinds


def flat_census(modules, top, areas, macro_names, label):
    census = Census()
    for cell, count in modules[top]["num_cells_by_type"].items():
        census.add_cell(bare(cell), count, areas, macro_names)
    listed = census.cells + sum(census.macros.values())
    if modules[top]["num_cells"] != listed:
        raise ReportError(f"{label}: Yosys counts {modules[top]['num_cells']} cells, "
                          f"the types add up to {listed}")
    area = modules[top].get("area")
    macro_area = sum(count * areas[cell] for cell, count in census.macros.items())
    if area is None or abs(float(area) - census.area - macro_area) > 0.01:
        raise ReportError(f"{label}: Yosys reports {area} um2, the cells add up to "
                          f"{census.area + macro_area:.3f} um2")
    return census


def type_group(cell):
    if is_flop(cell):
        return "flops"
    for prefix, group in (("BUF", "buffers"), ("HB", "buffers"), ("INV", "inverters"),
                          ("TIE", "tie cells")):
        if cell.startswith(prefix):
            return group
    return "other logic"


def unit_rows(root, order, merge, parts):
    """Units in the given order of module names, the merged wrappers' units in their place"""
    units = []
    glue = Census()
    glue.add(root.own)
    for child in root.children:
        if child.path in merge:
            glue.add(child.own)
            units.extend(child.children)
        else:
            units.append(child)

    groups = {}
    for unit in units:
        if unit.base not in order:
            raise ReportError(f"unit {unit.path} ({unit.base}) is not in the unit order")
        groups.setdefault(unit.base, []).append(unit)
    rows = []
    for base in order:
        if base not in groups:
            raise ReportError(f"no unit {base} in the design")
        census = Census()
        for unit in groups[base]:
            census.add(unit.total)
        paths = ", ".join(unit.path for unit in groups[base])
        label = base if len(groups[base]) == 1 else f"{base} x {len(groups[base])}"
        rows.append((label, paths, census, False))
        for part in parts:
            for unit in groups[base]:
                if part.startswith(unit.path + "."):
                    instance = root.find(part)
                    rows.append((f"  of which {instance.base}", part, instance.total, True))
    shown = [row[1] for row in rows if row[3]]
    for part in parts:
        if part not in shown:
            raise ReportError(f"{part} is not inside any unit")
    wrappers = [root.base] + [root.find(path).base for path in merge]
    rows.append(("glue logic", " and ".join(wrappers), glue, False))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--hier-stat", required=True)
    parser.add_argument("--kind-stat", required=True)
    parser.add_argument("--flat-stat", required=True)
    parser.add_argument("--unloaded-stat", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--order", nargs="+", required=True)
    parser.add_argument("--merge", nargs="*", default=[])
    parser.add_argument("--parts", nargs="*", default=[])
    parser.add_argument("--source", required=True)
    parser.add_argument("--seconds", type=int, required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    areas = read_areas(args.liberty + args.macro_liberty)
    macro_names = set(read_areas(args.macro_liberty))
    outlines = read_outlines(args.macro_lef)

    root, removed = build_tree(read_stat(args.hier_stat), args.top, areas, macro_names)
    kinds = flop_kinds(read_stat(args.kind_stat), args.top)
    flat_modules = read_stat(args.flat_stat)
    if list(flat_modules) != [args.top]:
        raise ReportError(f"the flat netlist holds {sorted(flat_modules)}, not {args.top} alone")
    flat = flat_census(flat_modules, args.top, areas, macro_names, "flat netlist")
    # unused modules stay beside the flattened top
    unloaded = flat_census(read_stat(args.unloaded_stat), args.top, areas, macro_names,
                           "flattened hierarchy")
    total = root.total
    if total.macros != flat.macros:
        raise ReportError(f"macros differ: {total.macros} with the hierarchy, {flat.macros} flat")
    if sum(kinds.values()) != total.flops:
        raise ReportError(f"{sum(kinds.values())} flops before mapping, {total.flops} after")

    rows = unit_rows(root, args.order, args.merge, args.parts)
    added = Census()
    for label, paths, census, part in rows:
        if not part:
            added.add(census)
    if added.cells != total.cells or added.flops != total.flops or abs(added.area - total.area) > 0.01:
        raise ReportError("the units do not add up to the total")

    out = []
    out.append(f"Cells and area by unit at synthesis, {args.top}")
    out.append(args.source)
    out.append(f"Yosys run time {args.seconds} s")
    out.append("")
    out.append("Standard cells without the SRAM macros, area from the Liberty cell areas")
    out.append("")
    header = (f"{'Unit':<32} {'Cells':>8} {'Flops':>7} {'Area um2':>10} {'Share':>7}  Instances")
    out.append(header)
    out.append("-" * 100)
    for label, paths, census, part in rows:
        out.append(f"{label:<32} {census.cells:>8,} {census.flops:>7,} {census.area:>10,.1f} "
                   f"{100.0 * census.area / total.area:>6.1f}%  {paths}")
    out.append("-" * 100)
    out.append(f"{'total, hierarchy kept':<32} {total.cells:>8,} {total.flops:>7,} {total.area:>10,.1f}")
    out.append(f"{'total, flat netlist of the flow':<32} {flat.cells:>8,} {flat.flops:>7,} {flat.area:>10,.1f}")
    out.append(f"{'difference':<32} {total.cells - flat.cells:>+8,} {total.flops - flat.flops:>+7,} "
               f"{total.area - flat.area:>+10,.1f}")
    out.append(f"flat netlist with the {sum(flat.macros.values())} macros: "
               f"{flat.cells + sum(flat.macros.values()):,} cells")
    out.append("")
    out.append("Kept hierarchy flattened after mapping, without the cells whose loads lay outside their unit")
    out.append(f"{unloaded.cells:,} cells, {unloaded.flops:,} flops, {unloaded.area:,.1f} um2 "
               f"({unloaded.cells - total.cells:+,} cells, {unloaded.flops - total.flops:+,} flops, "
               f"{unloaded.area - total.area:+,.1f} um2)")

    out.append("")
    out.append("Kept hierarchy against flat, by cell group")
    out.append(f"{'Group':<14} {'Kept':>8} {'Flat':>8} {'Difference':>11}")
    groups = {}
    for cell, count in total.by_type.items():
        groups.setdefault(type_group(cell), [0, 0])[0] += count
    for cell, count in flat.by_type.items():
        groups.setdefault(type_group(cell), [0, 0])[1] += count
    for group in ("flops", "buffers", "inverters", "tie cells", "other logic"):
        kept, flat_count = groups.get(group, [0, 0])
        out.append(f"{group:<14} {kept:>8,} {flat_count:>8,} {kept - flat_count:>+11,}")

    out.append("")
    out.append("Flops before mapping to DFFHQNx1, hierarchy kept")
    for kind, count in kinds.items():
        out.append(f"{kind:<20} {count:>7,}")

    out.append("")
    out.append("Macros")
    out.append(f"{'Macro':<18} {'Count':>6} {'Liberty um2':>12} {'Outline um':>16} {'Outline um2':>12}  Unit")
    macro_units = {}

    def find_macros(instance):
        for cell, count in instance.own.macros.items():
            unit = ".".join(part for part in instance.path.split(".")[:2] if part)
            macro_units.setdefault(cell, [0, set()])
            macro_units[cell][0] += count
            macro_units[cell][1].add(unit.rsplit(".u_bank", 1)[0])
        for child in instance.children:
            find_macros(child)

    find_macros(root)
    liberty_total = 0.0
    outline_total = 0.0
    for cell, (count, units) in sorted(macro_units.items()):
        if cell not in outlines:
            raise ReportError(f"macro {cell} has no LEF outline")
        width, height = outlines[cell]
        liberty_total += count * areas[cell]
        outline_total += count * width * height
        out.append(f"{cell:<18} {count:>6} {count * areas[cell]:>12,.1f} "
                   f"{f'{width:.2f} x {height:.2f}':>16} {count * width * height:>12,.1f}  "
                   f"{', '.join(sorted(units))}")
    out.append(f"{'total':<18} {sum(item[0] for item in macro_units.values()):>6} "
               f"{liberty_total:>12,.1f} {'':>16} {outline_total:>12,.1f}")

    out.append("")
    out.append("Instances that synthesis removed, their outputs being unloaded")
    if not removed:
        out.append("none")
    for path, census in removed:
        out.append(f"{path:<40} {census.cells:>5} cells")

    out.append("")
    out.append("Every instance: own cells, cells with its subtree, flops, area")
    out.append(f"{'Instance':<56} {'Own':>7} {'Total':>7} {'Flops':>6} {'Area um2':>10}")

    def walk(instance, depth, parent):
        name = instance.path[len(parent) + 1:] if parent else (instance.path or args.top)
        label = "  " * depth + name
        out.append(f"{label:<56} {instance.own.cells:>7,} {instance.total.cells:>7,} "
                   f"{instance.total.flops:>6,} {instance.total.area:>10,.1f}")
        for child in instance.children:
            walk(child, depth + 1, instance.path)

    walk(root, 0, "")
    print("\n".join(out))

    rst = [".. list-table::", "   :header-rows: 1", "",
           "   * - Unit", "     - Cells", "     - Flops", "     - Area (um2)", "     - Share of cell area"]
    for label, paths, census, part in rows:
        if part:
            name = f"of which ``{label.split()[-1]}``"
        elif label == "glue logic":
            name = "glue logic of " + " and ".join(f"``{item}``" for item in paths.split(" and "))
        elif " x " in label:
            name = f"``{label.split()[0]}`` (x {label.split()[-1]})"
        else:
            name = f"``{label}``"
        rst += [f"   * - {name}", f"     - {census.cells:,}", f"     - {census.flops:,}",
                f"     - {census.area:,.1f}", f"     - {100.0 * census.area / total.area:.1f}%"]
    rst += ["   * - total, hierarchy kept", f"     - {total.cells:,}", f"     - {total.flops:,}",
            f"     - {total.area:,.1f}", "     - 100%"]
    rst += ["   * - flat synthesis of the flow", f"     - {flat.cells:,}", f"     - {flat.flops:,}",
            f"     - {flat.area:,.1f}", "     -"]
    with open(args.rst, "w") as file:
        file.write("\n".join(rst) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (ReportError, OSError, KeyError, ValueError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)
