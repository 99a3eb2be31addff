#!/usr/bin/env python3
"""Partition port budgets against the part of the cycle that the top uses in flat timing.

For an input, the top uses the arrival at the pin after the clock at the
budget's reference register. For an output, it uses the time from the pin to
the capture at the top, that is the clock at the reference register one cycle
later, less the setup uncertainty, less the required time at the pin. The
margin is the budget less that use. On the hold side the top must use at
least the minimum budget: the earliest arrival after the reference clock for
an input, and for an output the reference clock plus the hold uncertainty
less the hold required time at the pin.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

from handoff_check import CORNERS, MODES, CheckError, read_table

BUDGET_COLUMNS = ["port", "direction", "clock", "reference_pin", "max_ps", "min_ps", "notes"]
REFERENCE_COLUMNS = ["instance", "reference_pin", "early", "late"]
LEVELS = ["gcd_row", "gcd_outer"]


def delay(text, pick, where):
    """A budget figure: one value, or rise/fall."""
    try:
        values = [float(part) for part in text.split("/")]
    except ValueError:
        raise CheckError(f"{where}: delay '{text}' is no number") from None
    if len(values) > 2:
        raise CheckError(f"{where}: delay '{text}' not read")
    return pick(values)


def read_budgets(path):
    """Budget of every port of one level in one mode, keyed by port."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    budgets = {}
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != BUDGET_COLUMNS:
            raise CheckError(f"{path}: header is not the budget table's")
        for number, fields in enumerate(reader, start=2):
            where = f"{path} line {number}"
            if len(fields) != len(BUDGET_COLUMNS):
                raise CheckError(f"{where}: {len(fields)} fields, not {len(BUDGET_COLUMNS)}")
            row = dict(zip(BUDGET_COLUMNS, fields))
            port = row["port"]
            if port in budgets:
                raise CheckError(f"{where}: a second budget for {port}")
            if row["clock"] == "":
                if row["notes"].startswith("clock ") and not row["max_ps"] and not row["min_ps"]:
                    budgets[port] = {"direction": row["direction"], "clock": True}
                    continue
                raise CheckError(f"{where}: {port} has no budget")
            if row["clock"] != "clk" or not row["reference_pin"]:
                raise CheckError(f"{where}: {port} counts from '{row['clock']}' at '{row['reference_pin']}'")
            budgets[port] = {
                "direction": row["direction"],
                "clock": False,
                "reference": row["reference_pin"],
                # The tighter edge where rise and fall differ
                "max": delay(row["max_ps"], min, where),
                "min": delay(row["min_ps"], max, where),
            }
    if not budgets:
        raise CheckError(f"{path} holds no port")
    return budgets


def read_clock(path):
    """Period and uncertainties of clk in a level's hand-off SDC."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    text = path.read_text()
    patterns = {
        "period": r"^create_clock -name clk -period (\S+) ",
        "setup": r"^set_clock_uncertainty -setup (\S+) clk$",
        "hold": r"^set_clock_uncertainty -hold (\S+) clk$",
    }
    clock = {}
    for key, pattern in patterns.items():
        found = re.findall(pattern, text, re.M)
        if len(found) != 1:
            raise CheckError(f"{path}: {len(found)} lines for the {key} of clk")
        clock[key] = float(found[0])
    return clock


def read_references(path):
    """Early and late clock arrival at each instance's reference registers."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    references = {}
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != REFERENCE_COLUMNS:
            raise CheckError(f"{path}: header is not the reference table's")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(REFERENCE_COLUMNS):
                raise CheckError(f"{path} line {number}: {len(fields)} fields, not {len(REFERENCE_COLUMNS)}")
            try:
                references[(fields[0], fields[1])] = (float(fields[2]), float(fields[3]))
            except ValueError:
                raise CheckError(f"{path} line {number}: arrival not read") from None
    return references


def use(row, budget, clock, reference):
    """Budget, use and margin of one port, setup side then hold side."""
    early, late = reference
    if row["direction"] == "input":
        used_max = row["setup_arrival"] - late
        used_min = row["hold_arrival"] - early
    else:
        used_max = clock["period"] + early - clock["setup"] - row["setup_required"]
        used_min = late + clock["hold"] - row["hold_required"]
    return used_max, budget["max"] - used_max, used_min, used_min - budget["min"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tables", type=Path, required=True, help="folder of the flat sessions' tables")
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    args = parser.parse_args()

    lines = [
        "Partition port budgets against their use by the top in flat timing (ps)",
        f"budgets: {args.handoff}/LEVEL/LEVEL_MODE_budgets.csv; flat timing: see the flat-*.log files",
        "margin: budget less use on the setup side, use less budget on the hold side; below 0 is a miss",
        "",
    ]
    misses = []
    problems = []
    try:
        with (args.tables / "budget_use.csv").open("w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["mode", "corner", "instance", "port", "group", "direction", "status", "reference_pin",
                             "budget_max", "used_max", "margin_max", "budget_min", "used_min", "margin_min", "miss"])
            for mode in args.modes:
                budgets = {level: read_budgets(args.handoff / level / f"{level}_{mode}_budgets.csv")
                           for level in LEVELS}
                clocks = {level: read_clock(args.handoff / level / f"{level}_{mode}.sdc") for level in LEVELS}
                for corner in args.corners:
                    flat = read_table(args.tables / f"flat-{mode}-{corner}.csv")
                    references = read_references(args.tables / f"flat-{mode}-{corner}.references.csv")
                    groups = {}
                    untimed = {}
                    unconstrained = {}
                    instances = {}
                    for key, row in flat.items():
                        instances.setdefault(row["instance"], set()).add(row["pin"])
                    for instance, pins in sorted(instances.items()):
                        level = flat[f"{instance}/{next(iter(pins))}"]["group"].split()[0]
                        if level not in budgets:
                            raise CheckError(f"{instance} is a {level}, which has no budget table")
                        ports = set(budgets[level])
                        if pins != ports:
                            raise CheckError(f"{instance} in {mode}: pins without a budget {sorted(pins - ports)[:5]},"
                                             f" budgets without a pin {sorted(ports - pins)[:5]}")
                    for key in sorted(flat):
                        row = flat[key]
                        level = row["group"].split()[0]
                        budget = budgets[level][row["pin"]]
                        if budget["direction"] != row["direction"]:
                            raise CheckError(f"{key} is an {row['direction']}, its budget an {budget['direction']}")
                        if budget["clock"] != (row["status"] == "clock"):
                            raise CheckError(f"{key} is {row['status']} in flat timing, its budget "
                                             f"{'a clock' if budget['clock'] else 'a delay'}")
                        if row["status"] == "unconstrained":
                            unconstrained.setdefault(row["group"], []).append(key)
                        if row["status"] != "timed":
                            if row["status"] != "clock":
                                untimed.setdefault(row["status"], []).append(key)
                            continue
                        reference = references.get((row["instance"], budget["reference"]))
                        if reference is None:
                            raise CheckError(f"no clock arrival at {row['instance']}/{budget['reference']}")
                        if row["direction"] == "output" and (row["setup_required"] is None
                                                             or row["hold_required"] is None):
                            raise CheckError(f"{key}: an output without required time")
                        used_max, margin_max, used_min, margin_min = use(row, budget, clocks[level], reference)
                        missed = " ".join(side for side, margin in (("setup", margin_max), ("hold", margin_min))
                                          if margin < 0)
                        writer.writerow([mode, corner, row["instance"], row["pin"], row["group"], row["direction"],
                                         row["status"], budget["reference"]]
                                        + [f"{value:.1f}" for value in (budget["max"], used_max, margin_max,
                                                                        budget["min"], used_min, margin_min)]
                                        + [missed])
                        entry = groups.setdefault(row["group"], {"ports": 0})
                        entry["ports"] += 1
                        for side, budget_value, used, margin in (("max", budget["max"], used_max, margin_max),
                                                                 ("min", budget["min"], used_min, margin_min)):
                            if side not in entry or margin < entry[side][3]:
                                entry[side] = (key, budget_value, used, margin)
                            if margin < 0:
                                misses.append(f"{mode} {corner} {'setup' if side == 'max' else 'hold'} {key}:"
                                              f" budget {budget_value:.1f}, used {used:.1f}, margin {margin:+.1f}")
                    lines.append(f"== {mode}, {'SS' if corner == 'slow' else 'FF'} ({corner} Liberty)")
                    heading = (f"{'group':<16} {'ports':>5}  {'worst setup-side port':<30} {'budget':>7} {'used':>7}"
                               f" {'margin':>7}  {'worst hold-side port':<30} {'budget':>6} {'used':>7}"
                               f" {'margin':>7}")
                    lines.append(heading)
                    lines.append("-" * len(heading))
                    for group in sorted(groups):
                        entry = groups[group]
                        late_key, late_budget, late_used, late_margin = entry["max"]
                        early_key, early_budget, early_used, early_margin = entry["min"]
                        lines.append(f"{group:<16} {entry['ports']:>5}  {late_key:<30} {late_budget:>7.1f}"
                                     f" {late_used:>7.1f} {late_margin:>+7.1f}  {early_key:<30} {early_budget:>6.1f}"
                                     f" {early_used:>7.1f} {early_margin:>+7.1f}")
                    lines.append("Not timed: " + ", ".join(f"{len(keys)} {status}"
                                                           for status, keys in sorted(untimed.items())))
                    lines.append("")
                    for group, keys in sorted(unconstrained.items()):
                        problems.append(f"{mode} {corner}: {len(keys)} ports of {group} without a setup or hold"
                                        f" check in flat timing (first {keys[0]})")
    except (CheckError, OSError) as error:
        print(f"budget_use: {error}", file=sys.stderr)
        return 1

    lines.append(f"{len(misses)} misses (a port where the top uses more than its budget):")
    lines.extend(f"  {miss}" for miss in misses)
    lines.append(f"Ports not measured: {len(problems)} groups")
    lines.extend(f"  {problem}" for problem in problems)
    text = "\n".join(lines) + "\n"
    (args.tables / "budget_use.txt").write_text(text)
    print(text, end="")

    # A miss is a finding for the budgets, not a fault of the measurement, so
    # only a port that flat timing does not check fails.
    if problems:
        print(f"budget_use: {len(problems)} groups with ports that flat timing does not check", file=sys.stderr)
        return 1
    print(f"budget_use: every port measured, {len(misses)} misses, {args.tables / 'budget_use.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
