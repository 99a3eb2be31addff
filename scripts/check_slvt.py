#!/usr/bin/env python3
"""Share of SLVT cells among a level's standard cells."""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

LIMIT_PCT = 28.0
LEVELS = ["garonne_gcd", "gcd_row", "gcd_outer"]

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}

KEYWORDS = {"module", "macromodule", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0",
            "supply1", "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "function", "task",
            "initial", "always", "generate", "genvar", "integer", "real", "endmodule", "primitive"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^[ \t]*({IDENTIFIER})[ \t]+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?({IDENTIFIER})\s*(?:\[[^\]]*\]\s*)?\(",
                      re.M)
MODULE = re.compile(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Netlist

def netlist_masters(path, level):
    """Masters of the level's cells, with the modules of the file expanded and other levels left as black boxes."""
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in MODULE.finditer(text):
        body = match[2]
        masters = Counter(plain(master) for master, _ in INSTANCE.findall(body) if master not in KEYWORDS)
        modules[plain(match[1])] = masters
    if level not in modules:
        raise RuntimeError(f"no module {level} in {path}")

    def expand(name, depth):
        if depth > 64:
            raise RuntimeError(f"module {name} instantiates itself")
        total = Counter()
        for master, count in modules[name].items():
            if master in modules and master not in LEVELS:
                for leaf, inner in expand(master, depth + 1).items():
                    total[leaf] += count * inner
            else:
                total[master] += count
        return total

    return expand(level, 0)


def cell_sizes():
    """Width and height of every kit standard cell, from the platform's LEF files."""
    sizes = {}
    for lef in sorted(Path(FLOW_HOME, "platforms/asap7/lef").glob("asap7sc7p5t*.lef")):
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              lef.read_text(), re.M | re.S):
            sizes.setdefault(name, float(width) * float(height))
    return sizes


# Database, read inside openroad's Python

def dump(odb_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    masters = Counter()
    areas = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        masters[master.getName()] += 1
        areas[master.getName()] = master.getWidth() * master.getHeight() / dbu / dbu
    Path(out_path).write_text(json.dumps({"top": block.getName(), "masters": masters, "areas": areas}))


def odb_masters(path, level):
    facts_path = Path(os.environ.get("TMPDIR", "/tmp")) / f"check_slvt_{os.getpid()}.json"
    result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", __file__, level,
                             "--dump", str(path), str(facts_path)], capture_output=True, text=True)
    if result.returncode != 0 or not facts_path.is_file():
        raise RuntimeError(f"openroad could not read {path}: {result.stderr.strip()[-400:]}")
    facts = json.loads(facts_path.read_text())
    facts_path.unlink()
    if facts["top"] != level:
        raise RuntimeError(f"{path} holds {facts['top']}, not {level}")
    return Counter(facts["masters"]), facts["areas"]


# Share

def judge(level, masters, sizes):
    """Print what was counted and return the number of failed items."""
    cells = Counter()
    left_out = Counter()
    others = Counter()
    for master, count in masters.items():
        kind = STANDARD_CELL.search(master)
        if kind is None:
            others[master] += count
        elif master.startswith(PHYSICAL_ONLY):
            left_out[next(prefix for prefix in PHYSICAL_ONLY if master.startswith(prefix))] += count
        else:
            cells[master] += count

    total = sum(cells.values())
    if total == 0:
        print(f"FAIL  no standard cell of {level} found")
        return 1
    by_vt = Counter()
    for master, count in cells.items():
        by_vt[VT_NAMES[STANDARD_CELL.search(master)[1]]] += count
    slvt = by_vt["SLVT"]
    share = 100.0 * slvt / total
    print(f"standard cells: {total}, " + ", ".join(f"{vt} {by_vt[vt]}" for vt in ("LVT", "RVT", "SLVT", "SRAM")
                                                  if by_vt[vt]))
    if others:
        print("not standard cells: " + ", ".join(f"{master} {count}" for master, count in sorted(others.items())))
    if left_out:
        print("physical-only, left out: " + ", ".join(f"{name} {count}" for name, count in sorted(left_out.items())))

    unsized = [master for master in cells if master not in sizes]
    if unsized:
        print(f"by area: not given, {len(unsized)} masters have no size (first {unsized[0]})")
    else:
        area = sum(sizes[master] * count for master, count in cells.items())
        slvt_area = sum(sizes[master] * count for master, count in cells.items() if master.endswith("_SL"))
        print(f"by area: SLVT {slvt_area:.1f} of {area:.1f} um2, {100.0 * slvt_area / area:.2f}%")

    passed = share <= LIMIT_PCT
    print(f"{'PASS' if passed else 'FAIL'}  SLVT {slvt} of {total} cells, {share:.2f}% "
          f"(the specification's limit is {LIMIT_PCT:g}%)")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=LEVELS)
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--netlist", help="netlist (default: the level's final netlist)")
    source.add_argument("--odb", help="database instead of a netlist")
    parser.add_argument("--dump", nargs=2, help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.dump:
        dump(*args.dump)
        return 0

    path = Path(args.odb or args.netlist or ROOT / f"build/flow/results/asap7/{args.level}/base/6_final.v")
    print(f"SLVT share of {args.level} in {path}")
    try:
        if not path.is_file():
            raise RuntimeError(f"no file at {path}")
        if args.odb:
            masters, sizes = odb_masters(path, args.level)
        else:
            masters, sizes = netlist_masters(path, args.level), cell_sizes()
        failed = judge(args.level, masters, sizes)
    except (RuntimeError, OSError, ValueError, KeyError) as error:
        print(f"FAIL  not readable: {error}")
        failed = 1

    print(f"{'SLVT FAIL' if failed else 'SLVT PASS'}: {args.level}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
