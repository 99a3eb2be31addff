#!/usr/bin/env python3
"""Hold a level's placed database and flow settings to the floorplan and scan targets."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# The outline is sized from the synthesized netlist. The floorplan's first
# repair removes some of ABC's buffers and placement adds others, which moved
# a row partition by 1.4 points, so the tolerance is 2 points either way.
UTILIZATION_TOLERANCE = 2.0
KEEP_OUT = 4.0                   # um in front of the west SRAMs' pins
CHANNEL_MAX = 10.0               # um between partitions

LEVELS = {
    "gcd_row": {
        "west_stack": "fakeram_256x64",
        "edges": {"right": ["*"]},
        "max_layer": "M6",
        "supply_layer": "M6",
        "utilization": True,
    },
    "gcd_outer": {
        "west_stack": "fakeram7_128x64",
        "edges": {"right": ["*"]},
        "max_layer": "M6",
        "supply_layer": "M6",
        "utilization": True,
    },
    "garonne_gcd": {
        "column": ["gcd_row", "gcd_outer"],
        "edges": {"top": ["nd_"], "bottom": ["hs_"], "right": ["*"]},
        "max_layer": "M7",
        "supply_layer": "M9",
        "utilization": False,
    },
}

SETTINGS = ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "OUTLINE_UTILIZATION", "CORE_AREA", "DIE_AREA"]


# Database facts, gathered inside openroad's Python

def dump(odb_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]

    facts = {"die": box(block.getDieArea()), "core": box(block.getCoreArea()),
             "insts": [], "ports": [], "blockages": [], "chains": {}}
    for inst in block.getInsts():
        master = inst.getMaster()
        entry = {"name": inst.getName(), "master": master.getName(), "block": master.isBlock(),
                 "box": box(inst.getBBox()), "orient": inst.getOrient(),
                 "status": inst.getPlacementStatus()}
        if master.isBlock():
            placed = [box(iterm.getBBox()) for iterm in inst.getITerms()
                      if iterm.getMTerm().getSigType() in ("SIGNAL", "CLOCK")]
            entry["pins"] = placed
        facts["insts"].append(entry)
    for bterm in block.getBTerms():
        shapes = [(box(bpin.getBBox()), [b.getTechLayer().getName() for b in bpin.getBoxes()])
                  for bpin in bterm.getBPins()]
        facts["ports"].append({"name": bterm.getName(), "sig": bterm.getSigType(),
                               "boxes": [shape for shape, _ in shapes],
                               "layers": sorted({layer for _, layers in shapes for layer in layers})})
    for blockage in block.getBlockages():
        facts["blockages"].append({"box": box(blockage.getBBox()), "soft": blockage.isSoft(),
                                   "density": blockage.getMaxDensity()})

    # Scan chains, followed from each scan_in port through SI and QN to its
    # scan_out port. They pass the buffers and inverters that repair put on
    # their nets, and at the top the partitions, from scan_in to scan_out.
    def is_repeater(inst):
        return inst.getMaster().getName().startswith(("BUF", "INV", "HB"))

    def outputs(inst):
        return [iterm.getNet() for iterm in inst.getITerms()
                if iterm.isOutputSignal() and iterm.getNet() is not None]

    def next_links(net):
        found = []
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI" or (inst.getMaster().isBlock() and pin == "scan_in"):
                found.append(inst)
            elif is_repeater(inst):
                for output in outputs(inst):
                    found += next_links(output)
        return found

    def reaches(net, port):
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        return any(is_repeater(iterm.getInst()) and any(reaches(output, port) for output in outputs(iterm.getInst()))
                   for iterm in net.getITerms() if not iterm.isOutputSignal())

    facts["chains"] = {}
    for scan_in in block.getBTerms():
        name = scan_in.getName()
        if not name.startswith("scan_in") or scan_in.getNet() is None:
            continue
        port = name.replace("scan_in", "scan_out")
        net = scan_in.getNet()
        flops, partitions, seen, broken = 0, [], set(), False
        while not reaches(net, port):
            following = next_links(net)
            if len(following) != 1 or following[0].getName() in seen:
                broken = True
                break
            inst = following[0]
            seen.add(inst.getName())
            if inst.getMaster().isBlock():
                partitions.append(inst.getName())
                net = inst.findITerm("scan_out").getNet()
            else:
                flops += 1
                net = inst.findITerm("QN").getNet()
            if net is None:
                broken = True
                break
        facts["chains"][name] = {"output": port, "flops": flops, "partitions": partitions, "broken": broken}
    Path(out_path).write_text(json.dumps(facts))


# Checks

class Report:
    def __init__(self):
        self.failed = 0

    def item(self, passed, name, text):
        print(f"{'PASS' if passed else 'FAIL'}  {name:24s} {text}")
        self.failed += not passed


def settings_of(level):
    command = ["make", "--no-print-directory", "-s", "-f", f"{FLOW_HOME}/Makefile",
               f"DESIGN_CONFIG={ROOT}/flow/{level}/config.mk", f"WORK_HOME={ROOT}/build/flow"]
    command += [f"print-{name}" for name in SETTINGS]
    output = subprocess.run(command, capture_output=True, text=True, check=True).stdout
    found = {}
    for line in output.splitlines():
        name, _, value = line.partition(": ")
        if name in SETTINGS:
            found[name] = value.strip()
    missing = [name for name in SETTINGS if name not in found]
    if missing:
        raise RuntimeError(f"flow settings not readable: {', '.join(missing)}")
    return found


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def centre(rect):
    return ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)


def covered(zone, blockages):
    """A hard placement blockage covers the zone (within 10 nm)."""
    return any(not b["soft"] and b["density"] in (0, 100)
               and b["box"][0] <= zone[0] + 0.01 and b["box"][1] <= zone[1] + 0.01
               and b["box"][2] >= zone[2] - 0.01 and b["box"][3] >= zone[3] - 0.01
               for b in blockages)


def cells_in(zone, cells):
    # Cells wholly inside the zone. Global placement may still overlap its
    # edge, which legalization clears, and taps stand in every row.
    return [cell["name"] for cell in cells if not cell["master"].startswith("TAPCELL")
            and inside(cell["box"][:2], zone) and inside(cell["box"][2:], zone)]


def edge_of(rect, die):
    distances = {"left": abs(rect[0] - die[0]), "right": abs(rect[2] - die[2]),
                 "bottom": abs(rect[1] - die[1]), "top": abs(rect[3] - die[3])}
    return min(distances, key=distances.get)


def interface(name):
    """The interface a port belongs to: its prefix, and for the top's scan
    ports their chain, since each chain's pair sits by its own partition."""
    chain = re.match(r"scan_(?:in|out)\[(\d+)\]$", name)
    if chain:
        return f"scan{chain.group(1)}"
    if name == "scan_en":
        return name
    return name.split("_")[0] if "_" in name else name


def check(level, facts, settings, report):
    plan = LEVELS[level]
    core = facts["core"]
    die = facts["die"]
    cells = [inst for inst in facts["insts"] if not inst["block"]
             and not inst["master"].startswith(("FILLER", "DECAP"))]
    macros = [inst for inst in facts["insts"] if inst["block"]]

    # Outline
    expected_core = [float(value) for value in settings["CORE_AREA"].split()]
    report.item(all(abs(a - b) < 0.01 for a, b in zip(expected_core, core)), "outline",
                f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, as flow/{level}/outline.mk")

    # Scan swap
    plain = [cell["name"] for cell in cells if cell["master"].startswith("DFF")]
    scan = [cell for cell in cells if cell["master"].startswith("SDFH")]
    report.item(not plain and bool(scan), "scan swap",
                f"{len(scan)} SDFH flops, {len(plain)} flops without scan" + (f" ({plain[0]})" if plain else ""))

    # Utilization after the scan swap, with taps
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum((c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1]) for c in cells)
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in macros)
    utilization = 100 * (cell_area + macro_area) / core_area
    if plan["utilization"]:
        target = float(settings["OUTLINE_UTILIZATION"])
        report.item(abs(utilization - target) <= UTILIZATION_TOLERANCE, "utilization",
                    f"{utilization:.1f}% (cells with taps {cell_area:.0f} um2, macros {macro_area:.0f} um2), "
                    f"target {target:g}% +/- {UTILIZATION_TOLERANCE:g}")
    else:
        print(f"INFO  {'utilization':24s} {utilization:.1f}% (cells with taps {cell_area:.0f} um2, "
              f"macros {macro_area:.0f} um2); the top has no utilization target")

    # Macros: fixed and inside the core
    for macro in macros:
        box = macro["box"]
        legal = macro["status"] in ("FIRM", "LOCKED", "COVER") and box[0] >= core[0] - 0.01 \
            and box[1] >= core[1] - 0.01 and box[2] <= core[2] + 0.01 and box[3] <= core[3] + 0.01
        report.item(legal, f"macro {macro['master']}", f"{macro['name']} {macro['status']} at "
                    f"({box[0]:.2f}, {box[1]:.2f}) {macro['orient']}")

    # West stack: flush west, pins east, keep-out in front of the pins
    if "west_stack" in plan:
        stack = [m for m in macros if m["master"] == plan["west_stack"]]
        report.item(len(stack) == 2, "west stack", f"{len(stack)} {plan['west_stack']} (2 planned)")
        for macro in stack:
            box = macro["box"]
            flush = abs(box[0] - core[0]) < 0.01
            pins_east = bool(macro["pins"]) and all(abs(pin[2] - box[2]) < 0.1 for pin in macro["pins"])
            report.item(flush and pins_east and macro["orient"] == "MY", "orientation",
                        f"{macro['name']} {macro['orient']}, flush west {flush}, pins on the east edge {pins_east}")
            zone = [box[2], box[1], box[2] + KEEP_OUT, box[3]]
            intruders = cells_in(zone, cells)
            report.item(covered(zone, facts["blockages"]) and not intruders, "keep-out",
                        f"{KEEP_OUT:g} um east of {macro['name']}: blockage {covered(zone, facts['blockages'])}, "
                        f"{len(intruders)} cells inside")

    # Partition column and its channels
    if "column" in plan:
        column = sorted((m for m in macros if m["master"] in plan["column"]), key=lambda m: -m["box"][3])
        report.item(len(column) == 5, "partitions", " ".join(m["name"] for m in column) + " (north to south)")
        for upper, lower in zip(column, column[1:]):
            gap = upper["box"][1] - lower["box"][3]
            zone = [max(upper["box"][0], lower["box"][0]), lower["box"][3],
                    min(upper["box"][2], lower["box"][2]), upper["box"][1]]
            intruders = cells_in(zone, cells)
            report.item(0 < gap <= CHANNEL_MAX and covered(zone, facts["blockages"]) and not intruders,
                        "channel", f"{upper['name']} to {lower['name']}: {gap:.2f} um, "
                        f"blockage {covered(zone, facts['blockages'])}, {len(intruders)} cells inside")
        flush = all(abs(m["box"][0] - core[0]) < 0.01 for m in column)
        report.item(flush, "column", "partitions flush with the west edge" if flush else "column off the west edge")

    # Pin sides and grouping
    signals = [port for port in facts["ports"] if port["sig"] not in ("POWER", "GROUND")]
    unplaced = [port["name"] for port in signals if not port["boxes"]]
    report.item(not unplaced, "pins placed", f"{len(signals) - len(unplaced)} of {len(signals)} ports")
    wrong = []
    by_edge = {}
    for port in signals:
        if not port["boxes"]:
            continue
        side = edge_of(port["boxes"][0], die)
        expected = next(edge for edge, prefixes in plan["edges"].items()
                        if any(prefix == "*" or port["name"].startswith(prefix) for prefix in prefixes))
        if side != expected:
            wrong.append(f"{port['name']} on {side}, not {expected}")
        along = centre(port["boxes"][0])[1 if side in ("left", "right") else 0]
        by_edge.setdefault(side, []).append((along, interface(port["name"])))
    report.item(not wrong, "pin sides", "; ".join(wrong[:5]) if wrong else
                ", ".join(f"{len(pins)} on {side}" for side, pins in sorted(by_edge.items())))
    split = []
    for side, pins in by_edge.items():
        runs = [name for _, name in sorted(pins)]
        starts = [name for i, name in enumerate(runs) if i == 0 or runs[i - 1] != name]
        split += sorted({name for name in starts if starts.count(name) > 1})
    report.item(not split, "pin groups", "each interface in one run along its edge" if not split
                else f"interfaces split along the edge: {', '.join(split)}")

    # Routing layers
    layers_ok = settings["MIN_ROUTING_LAYER"] == "M2" and settings["MAX_ROUTING_LAYER"] == plan["max_layer"]
    report.item(layers_ok, "routing layers",
                f"{settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']} (plan M2 to {plan['max_layer']})")
    order = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
    high = [port["name"] for port in signals
            if any(order.index(layer) > order.index(plan["max_layer"]) for layer in port["layers"])]
    report.item(not high, "pin layers", f"{len(high)} signal pins above {plan['max_layer']}")
    supplies = [port for port in facts["ports"] if port["sig"] in ("POWER", "GROUND")]
    supply_layers = sorted({layer for port in supplies for layer in port["layers"]})
    report.item(supplies and supply_layers == [plan["supply_layer"]], "supply pins",
                f"{', '.join(port['name'] for port in supplies)} on {', '.join(supply_layers) or 'nothing'} "
                f"(plan {plan['supply_layer']})")

    # Scan chains: every scan flop on exactly one chain, and at the top each
    # partition on a chain of its own
    chains = facts["chains"]
    for name, chain in sorted(chains.items()):
        through = f", through {', '.join(chain['partitions'])}" if chain["partitions"] else ""
        report.item(not chain["broken"] and (chain["flops"] or chain["partitions"]), "scan chain",
                    f"{name} to {chain['output']}: " + ("broken" if chain["broken"] else f"{chain['flops']} flops{through}"))
    chained = sum(chain["flops"] for chain in chains.values() if not chain["broken"])
    report.item(chains and chained == len(scan), "scan coverage", f"{chained} of {len(scan)} scan flops on a chain")
    if "column" in plan:
        on_chains = sorted(name for chain in chains.values() for name in chain["partitions"])
        expected = sorted(m["name"] for m in macros if m["master"] in plan["column"])
        report.item(on_chains == expected, "partition chains",
                    f"{len(on_chains)} of {len(expected)} partitions on a chain of their own")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--odb", help="placed database (default: the level's legalized placement)")
    parser.add_argument("--dump", nargs=2, help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.dump:
        dump(*args.dump)
        return 0

    odb_path = Path(args.odb or ROOT / f"build/flow/results/asap7/{args.level}/base/3_place.odb")
    report = Report()
    print(f"Floorplan check of {args.level} on {odb_path}")
    try:
        if not odb_path.is_file():
            raise RuntimeError(f"no database at {odb_path}")
        settings = settings_of(args.level)
        facts_path = odb_path.parent / f"{args.level}.floorplan_facts.json"
        if args.odb:
            facts_path = Path(os.environ.get("TMPDIR", "/tmp")) / f"check_floorplan_{os.getpid()}.json"
        result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", __file__, args.level,
                                 "--dump", str(odb_path), str(facts_path)], capture_output=True, text=True)
        if result.returncode != 0 or not facts_path.is_file():
            raise RuntimeError(f"openroad could not read {odb_path}: {result.stderr.strip()[-400:]}")
        facts = json.loads(facts_path.read_text())
        check(args.level, facts, settings, report)
    except (RuntimeError, subprocess.CalledProcessError, KeyError, ValueError, ZeroDivisionError) as error:
        report.item(False, "readable", str(error))

    print(f"{'FLOORPLAN FAIL' if report.failed else 'FLOORPLAN PASS'}: {args.level}, {report.failed} items failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
