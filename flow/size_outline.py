#!/usr/bin/env python3
"""Size a level's outline from its synthesized netlist and write flow/LEVEL/outline.mk."""

import argparse
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MARGIN = 0.54

# Partition widths. The row is square: at 84 um wide and 163 um tall, every
# route between its north half (LLR banks, fetch) and its south half (lanes,
# list selector) crossed one 84 um line on the two vertical layers (M3, M5)
# and global routing overflowed there, while the three horizontal layers had
# room to spare. The outer partition keeps the planned 84 um.
PARTITION_WIDTH = {"gcd_row": 116.0, "gcd_outer": 84.0}
UTILIZATION = 0.56

# Taps: an endcap at each end of every row, and one more every 25 um
TAP_CELL = "TAPCELL_ASAP7_75t_L"
TAP_DISTANCE = 25.0

# Top spine: the east strip's width is the die's width less the column's
STRIP_WIDTH = 29.0
NORTH_BAND = 48.0
CHANNEL = 5.0
SOUTH_MARGIN = 1.08


def lef_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def netlist_modules(path):
    """{module: [(cell or module, count)]} from a hierarchical Yosys netlist."""
    modules = {}
    current = None
    instance = re.compile(r"^\s*(\\?\S+)\s+(\\\S+|\w+)\s*\($")
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["module"]:
            current = words[1].split("(")[0].lstrip("\\")
            modules[current] = {}
        elif words[:1] == ["endmodule"]:
            current = None
        elif current:
            match = instance.match(line)
            if match and match.group(1) not in ("input", "output", "wire", "inout", "assign"):
                kind = match.group(1).lstrip("\\")
                modules[current][kind] = modules[current].get(kind, 0) + 1
    return modules


def flat_counts(modules, top):
    counts = {}

    def walk(module, multiple):
        for kind, count in modules[module].items():
            if kind in modules:
                walk(kind, multiple * count)
            else:
                counts[kind] = counts.get(kind, 0) + multiple * count

    walk(top, 1)
    return counts


def scan_twin(cell):
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", cell)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else cell


def partition(args):
    sizes = lef_sizes(args.lef)
    counts = flat_counts(netlist_modules(args.netlist), args.top)
    missing = sorted(kind for kind in counts if kind not in sizes)
    if missing:
        sys.exit(f"size_outline: no LEF size for {', '.join(missing)}")

    def area(kind):
        width, height = sizes[kind]
        return width * height

    macros = {kind: count for kind, count in counts.items() if sizes[kind][1] > ROW_HEIGHT}
    cells = {kind: count for kind, count in counts.items() if kind not in macros}
    synthesized = sum(area(kind) * count for kind, count in cells.items())
    scanned = sum(area(scan_twin(kind)) * count for kind, count in cells.items())
    macro_area = sum(area(kind) * count for kind, count in macros.items())
    flops = sum(count for kind, count in cells.items() if scan_twin(kind) != kind)

    width = PARTITION_WIDTH[args.top]
    sites = math.floor((width - 2 * MARGIN) / SITE_WIDTH)
    core_width = sites * SITE_WIDTH
    taps_per_row = 2 + math.floor(core_width / TAP_DISTANCE)
    rows = 1
    while True:
        taps = rows * taps_per_row
        used = scanned + taps * area(TAP_CELL) + macro_area
        if used / (core_width * rows * ROW_HEIGHT) <= UTILIZATION:
            break
        rows += 1
    core_height = rows * ROW_HEIGHT
    utilization = used / (core_width * core_height)

    die = (0.0, 0.0, width, round(core_height + 2 * MARGIN, 3))
    core = (MARGIN, MARGIN, round(MARGIN + core_width, 3), round(MARGIN + core_height, 3))
    lines = [
        f"# {args.top} outline at {UTILIZATION:.0%} utilization after the scan swap, with taps",
        "# Written by flow/size_outline.py from the synthesized netlist",
        f"#   cells      {sum(cells.values()):7d}  {synthesized:9.1f} um2 synthesized",
        f"#   scan swap  {flops:7d}  {scanned:9.1f} um2 with SDFH flops",
        f"#   taps       {taps:7d}  {taps * area(TAP_CELL):9.1f} um2 estimated",
        f"#   macros     {sum(macros.values()):7d}  {macro_area:9.1f} um2",
        f"#   core       {core_width:.3f} x {core_height:.3f} um, {utilization:.1%}",
        f"export DIE_AREA = {' '.join(f'{value:g}' for value in die)}",
        f"export CORE_AREA = {' '.join(f'{value:g}' for value in core)}",
        f"export OUTLINE_UTILIZATION = {UTILIZATION * 100:g}",
    ]
    return lines


def die_size(outline):
    text = Path(outline).read_text()
    match = re.search(r"^export DIE_AREA = (\S+) (\S+) (\S+) (\S+)$", text, re.M)
    if not match:
        sys.exit(f"size_outline: no DIE_AREA in {outline}")
    return (float(match.group(3)) - float(match.group(1)), float(match.group(4)) - float(match.group(2)))


def top(args):
    row_width, row = die_size(args.row_outline)
    outer_width, outer = die_size(args.outer_outline)
    column = 4 * row + outer + 4 * CHANNEL
    top_width = max(row_width, outer_width) + STRIP_WIDTH
    core_height = math.ceil((NORTH_BAND + column + SOUTH_MARGIN) / ROW_HEIGHT) * ROW_HEIGHT
    sites = math.floor((top_width - 2 * MARGIN) / SITE_WIDTH)
    core_width = sites * SITE_WIDTH
    die = (0.0, 0.0, top_width, round(core_height + 2 * MARGIN, 3))
    core = (MARGIN, MARGIN, round(MARGIN + core_width, 3), round(MARGIN + core_height, 3))
    return [
        "# garonne_gcd outline: the partition column with the north band and the east strip",
        "# Written by flow/size_outline.py from the partitions' outlines",
        f"#   column     4 x {row:.3f} + {outer:.3f} + 4 x {CHANNEL:g} um channels",
        f"#   band       {NORTH_BAND:g} um north, strip {STRIP_WIDTH - 2 * MARGIN:.2f} um east",
        f"export DIE_AREA = {' '.join(f'{value:g}' for value in die)}",
        f"export CORE_AREA = {' '.join(f'{value:g}' for value in core)}",
        f"export NORTH_BAND = {NORTH_BAND:g}",
        f"export CHANNEL_WIDTH = {CHANNEL:g}",
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--row-outline")
    parser.add_argument("--outer-outline")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = top(args) if args.row_outline else partition(args)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
