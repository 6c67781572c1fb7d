#!/usr/bin/env python3
"""Cell count and area of each unit of pab, from the hierarchical synthesis report."""

import re
import sys

TREE_LINE = re.compile(r"^\s+(\d+)\s+(\S+) (\s*)(\S+)$")
CELL_LINE = re.compile(r"^\s+(\d+)\s+(\S+)\s+(\S+_ASAP7_75t_(L|SL)|fakeram\S*)$")


def read_report(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("=== design hierarchy ==="))
    tree = []
    index = start + 1
    while index < len(lines):
        match = TREE_LINE.match(lines[index])
        if match:
            count, area, indent, module = match.groups()
            tree.append((len(indent) // 2, module, int(count), float(area)))
        elif tree:
            break
        index += 1

    cells = {}
    for line in lines[index:]:
        match = CELL_LINE.match(line)
        if match:
            cells[match.group(3)] = (int(match.group(1)), float(match.group(2)))
    area = [float(line.split(":")[1]) for line in lines if line.strip().startswith("Chip area for top module")]
    if not tree or not cells or not area:
        sys.exit(f"synth_units: {path} has no design hierarchy section")
    return tree, cells, area[-1]


def main():
    tree, cells, total_area = read_report(sys.argv[1])
    # Each module is listed with its own cells and named after its instance path (module$pab.path), so a unit
    # adds up every module under its first path component. The top's own cells are what is left of the total.
    _, top, total_count, _ = tree[0]
    units = {}
    for _, module, count, area in tree[1:]:
        kind, _, path = module.partition("$")
        unit = path.split(".")[1]
        if unit not in units:
            units[unit] = ["-", 0, 0.0]
        if path.count(".") == 1:
            units[unit][0] = kind
        units[unit][1] += count
        units[unit][2] += area

    print(f"{'Unit':32} {'Module':22} {'Cells':>8} {'Area um2':>10}")
    for unit, (kind, count, area) in units.items():
        print(f"{unit:32} {kind:22} {count:8d} {area:10.1f}")
    glue_count = total_count - sum(entry[1] for entry in units.values())
    glue_area = total_area - sum(entry[2] for entry in units.values())
    print(f"{'(top level)':32} {top:22} {glue_count:8d} {glue_area:10.1f}")
    print(f"{'Total':55} {total_count:8d} {total_area:10.1f}")

    macros = {name: value for name, value in cells.items() if name.startswith("fakeram")}
    macro_count = sum(count for count, _ in macros.values())
    macro_area = sum(area for _, area in macros.values())
    flops = sum(count for name, (count, _) in cells.items() if name.startswith(("DFF", "SDF")))
    slvt = sum(count for name, (count, _) in cells.items() if name.endswith("_SL"))
    standard = total_count - macro_count
    print()
    print(f"Standard cells {standard}, area {total_area - macro_area:.1f} um2")
    print(f"Macros {macro_count}, area {macro_area:.1f} um2")
    print(f"Flip-flops {flops}")
    print(f"SLVT cells {slvt} ({100.0 * slvt / standard:.1f}% of standard cells)")


if __name__ == "__main__":
    main()
