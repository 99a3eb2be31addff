#!/usr/bin/env python3
"""Partition pin timing through the hand-off models against flat timing."""

import argparse
import csv
import filecmp
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
COLUMNS = [
    "instance", "pin", "group", "direction", "status", "setup_slack", "hold_slack",
    "setup_arrival", "hold_arrival", "setup_required", "hold_required", "setup_path", "hold_path",
]
NUMBERS = COLUMNS[5:11]
STATUSES = {"timed", "clock", "constant 0", "constant 1", "open", "unused", "unconstrained", "supply"}

# Status in the models view and in the flat view of a pin that is not timed.
# A model pin without a check is accepted only where the flat design shows
# that nothing inside the partition (an input) or at the top (an output)
# uses it.
UNTIMED = {
    ("clock", "clock"),
    ("constant 0", "constant 0"),
    ("constant 1", "constant 1"),
    ("open", "open"),
    ("unconstrained", "unused"),
    ("unconstrained", "open"),
}


class CheckError(Exception):
    pass


def read_table(path):
    """Rows of one session's pin table, keyed by instance/pin."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    rows = {}
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != COLUMNS:
            raise CheckError(f"{path}: header is not the pin table's")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                raise CheckError(f"{path} line {number}: {len(fields)} fields, not {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            if row["status"] not in STATUSES:
                raise CheckError(f"{path} line {number}: status '{row['status']}' not known")
            for key in NUMBERS:
                if row[key] == "":
                    row[key] = None
                    continue
                try:
                    row[key] = float(row[key])
                except ValueError:
                    raise CheckError(f"{path} line {number}: {key} '{row[key]}' is no number") from None
            if row["status"] == "timed" and (row["setup_slack"] is None or row["hold_slack"] is None):
                raise CheckError(f"{path} line {number}: a timed pin without slack")
            rows[f"{row['instance']}/{row['pin']}"] = row
    if not rows:
        raise CheckError(f"{path} holds no pin")
    return rows


def same_netlists(handoff, runs, row_run, top_run):
    """The hand-off netlists must be the sign-off runs' netlists."""
    pairs = {
        "garonne_gcd": runs / top_run / "layout" / "final.v",
        "gcd_row": runs / row_run / "layout" / "final.v",
        "gcd_outer": runs / "gcd_outer" / "layout" / "final.v",
    }
    for level, run_netlist in pairs.items():
        view = handoff / level / f"{level}.v"
        for path in (view, run_netlist):
            if not path.is_file():
                raise CheckError(f"{path} is missing")
        if not filecmp.cmp(view, run_netlist, shallow=False):
            raise CheckError(f"{view} differs from {run_netlist}, so flat timing is of another netlist")


def compare(models, flat, problems):
    """Pins timed in both views, and the untimed pins with their status.

    A pin that is not timed in either view, or timed in one view alone, is a
    problem; the pins are counted by group and status.
    """
    supplies = sorted(key for key, row in models.items() if row["status"] == "supply")
    model_pins = set(models) - set(supplies)
    if model_pins != set(flat):
        only_models = sorted(model_pins - set(flat))[:5]
        only_flat = sorted(set(flat) - model_pins)[:5]
        raise CheckError(f"pins differ between the views: models only {only_models}, flat only {only_flat}")
    timed = []
    untimed = {}
    unexplained = {}
    for key in sorted(model_pins):
        model = models[key]
        other = flat[key]
        if model["group"] != other["group"] or model["direction"] != other["direction"]:
            raise CheckError(f"{key} is {model['group']} {model['direction']} in the models view, "
                             f"{other['group']} {other['direction']} flat")
        pair = (model["status"], other["status"])
        if pair == ("timed", "timed"):
            timed.append((key, model, other))
        elif pair in UNTIMED:
            untimed.setdefault(pair, []).append(key)
        else:
            unexplained.setdefault((model["group"],) + pair, []).append(key)
    for (group, model_status, flat_status), keys in sorted(unexplained.items()):
        problems.append(f"{len(keys)} pins of {group} {model_status} in the models view and {flat_status} flat"
                        f" (first {keys[0]})")
    return timed, untimed, supplies


def group_rows(timed):
    """Worst slacks and the largest optimism of each interface group."""
    groups = {}
    for key, model, flat in timed:
        entry = groups.setdefault(model["group"], {"pins": 0})
        entry["pins"] += 1
        for side in ("setup", "hold"):
            model_slack = model[f"{side}_slack"]
            flat_slack = flat[f"{side}_slack"]
            entry[f"{side}_model"] = min(entry.get(f"{side}_model", model_slack), model_slack)
            entry[f"{side}_flat"] = min(entry.get(f"{side}_flat", flat_slack), flat_slack)
            if flat[f"{side}_path"]:
                if f"{side}_pin" in entry:
                    raise CheckError(f"{model['group']} has two {side} paths in the flat table")
                entry[f"{side}_pin"] = key
                entry[f"{side}_optimism"] = model_slack - flat_slack
                entry[f"{side}_model_path"] = model[f"{side}_path"]
                entry[f"{side}_flat_path"] = flat[f"{side}_path"]
    for group, entry in groups.items():
        for side in ("setup", "hold"):
            if f"{side}_pin" not in entry:
                raise CheckError(f"{group}: the flat view names no {side} path")
            if not entry[f"{side}_model_path"] or not entry[f"{side}_flat_path"]:
                raise CheckError(f"{group}: no {side} path found at {entry[f'{side}_pin']}")
    return groups


def table(lines, groups):
    heading = (f"{'group':<16} {'pins':>5} {'setup model':>11} {'flat':>8} {'diff':>7}"
               f" {'hold model':>10} {'flat':>8} {'diff':>7}")
    lines.append(heading)
    lines.append("-" * len(heading))
    for group in sorted(groups):
        entry = groups[group]
        lines.append(
            f"{group:<16} {entry['pins']:>5} {entry['setup_model']:>11.1f} {entry['setup_flat']:>8.1f}"
            f" {entry['setup_model'] - entry['setup_flat']:>+7.1f} {entry['hold_model']:>10.1f}"
            f" {entry['hold_flat']:>8.1f} {entry['hold_model'] - entry['hold_flat']:>+7.1f}")
    lines.append("")
    lines.append("Largest optimism of each group (model slack minus flat slack at one pin):")
    for side in ("setup", "hold"):
        for group in sorted(groups):
            entry = groups[group]
            lines.append(f"  {side:<5} {group:<16} {entry[f'{side}_optimism']:>+7.1f} at {entry[f'{side}_pin']}")
            lines.append(f"        model: {entry[f'{side}_model_path']}")
            lines.append(f"        flat:  {entry[f'{side}_flat_path']}")


SLEW_COLUMNS = ["instance", "pin", "group", "direction", "slew", "limit", "load", "driver"]
LIMIT_COLUMNS = ["check", "pin", "limit", "value", "slack", "partition_pin", "driver"]


def read_rows(path, columns, numbers):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    rows = []
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != columns:
            raise CheckError(f"{path}: header is not {','.join(columns)}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(columns):
                raise CheckError(f"{path} line {number}: {len(fields)} fields, not {len(columns)}")
            row = dict(zip(columns, fields))
            try:
                for key in numbers:
                    row[key] = float(row[key])
            except ValueError:
                raise CheckError(f"{path} line {number}: {key} '{row[key]}' is no number") from None
            rows.append(row)
    return rows


def slew_table(lines, tables, mode, corner):
    """Slew at the partition pins and the cell pins over their limits, flat."""
    pins = read_rows(tables / f"flat-{mode}-{corner}.slew.csv", SLEW_COLUMNS, ("slew", "limit"))
    violations = read_rows(tables / f"flat-{mode}-{corner}.limits.csv", LIMIT_COLUMNS, ("limit", "value", "slack"))
    if not pins:
        raise CheckError(f"flat-{mode}-{corner}.slew.csv holds no pin")
    groups = {}
    for row in pins:
        entry = groups.setdefault(row["group"], {"pins": 0, "worst": row, "slew": 0, "capacitance": 0})
        entry["pins"] += 1
        if row["slew"] - row["limit"] > entry["worst"]["slew"] - entry["worst"]["limit"]:
            entry["worst"] = row
    group_of = {f"{row['instance']}/{row['pin']}": row["group"] for row in pins}
    for row in violations:
        group = group_of.get(row["partition_pin"])
        if group is not None:
            groups[group][row["check"]] += 1

    lines.append(f"== Slew at the partition pins, flat, {mode} at {'SS' if corner == 'slow' else 'FF'}"
                 " (worst load of each pin's net beyond the pin; cell pins over the limit on the group's nets)")
    heading = (f"{'group':<16} {'pins':>5} {'slew':>7} {'limit':>6}  {'pin':<26} {'driver':<44}"
               f" {'over slew':>9} {'over cap':>8}")
    lines.append(heading)
    lines.append("-" * len(heading))
    for group in sorted(groups):
        entry = groups[group]
        worst = entry["worst"]
        lines.append(f"{group:<16} {entry['pins']:>5} {worst['slew']:>7.1f} {worst['limit']:>6.1f}"
                     f"  {worst['instance'] + '/' + worst['pin']:<26} {worst['driver']:<44}"
                     f" {entry['slew']:>9} {entry['capacitance']:>8}")
    for check, limit_name in (("slew", "max_transition"), ("capacitance", "max_capacitance")):
        found = sorted((row for row in violations if row["check"] == check), key=lambda row: row["slack"])
        on_pins = sum(1 for row in found if row["partition_pin"])
        lines.append(f"Cell pins over their Liberty {limit_name}: {len(found)}, {on_pins} of them on partition pin nets")
        for row in found[:5]:
            lines.append(f"  {row['pin']:<34} {check} {row['value']:.1f}, limit {row['limit']:.1f},"
                         f" driver {row['driver']}, net of {row['partition_pin'] or 'no partition pin'}")
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", type=Path, required=True, help="folder of the sessions' pin tables")
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--runs", type=Path, required=True, help="the sign-off runs of flat timing")
    parser.add_argument("--row-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    args = parser.parse_args()

    lines = [
        "Hand-off models against flat timing at the partition pins (ps)",
        f"models: {args.handoff} (top netlist, SPEF and SDC of garonne_gcd, partition Liberty)",
        f"flat: {args.runs}/{args.top_run}, {args.runs}/{args.row_run}, {args.runs}/gcd_outer,"
        f" with the hand-off SDC",
        "diff and optimism: model slack minus flat slack, positive where the model is optimistic",
        "",
    ]
    pins = None
    problems = []
    untimed_pins = {}
    worst = {}
    try:
        same_netlists(args.handoff, args.runs, args.row_run, args.top_run)
        with (args.tables / "handoff_check.csv").open("w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["mode", "corner", "pin", "group", "direction", "setup_model", "setup_flat",
                             "setup_optimism", "hold_model", "hold_flat", "hold_optimism"])
            for mode in args.modes:
                for corner in args.corners:
                    models = read_table(args.tables / f"models-{mode}-{corner}.csv")
                    flat = read_table(args.tables / f"flat-{mode}-{corner}.csv")
                    found = []
                    timed, untimed, supplies = compare(models, flat, found)
                    problems.extend(f"{mode} {corner}: {problem}" for problem in found)
                    for key, model, other in timed:
                        writer.writerow([mode, corner, key, model["group"], model["direction"]]
                                        + [f"{value:.2f}" for side in ("setup", "hold") for value in (
                                            model[f"{side}_slack"], other[f"{side}_slack"],
                                            model[f"{side}_slack"] - other[f"{side}_slack"])])
                    groups = group_rows(timed)
                    lines.append(f"== {mode}, {'SS' if corner == 'slow' else 'FF'} ({corner} Liberty)")
                    table(lines, groups)
                    for side in ("setup", "hold"):
                        best = max(groups.values(), key=lambda entry: entry[f"{side}_optimism"])
                        if side not in worst or best[f"{side}_optimism"] > worst[side][0]:
                            worst[side] = (best[f"{side}_optimism"], mode, corner, best[f"{side}_pin"],
                                           best[f"{side}_flat_path"])
                    untimed_text = ", ".join(f"{len(keys)} {models_status}/{flat_status}"
                                             for (models_status, flat_status), keys in sorted(untimed.items()))
                    lines.append(f"Not timed (models/flat status): {untimed_text}; supply pins: {len(supplies)}")
                    lines.append("")
                    pins = len(timed)
                    untimed_pins[f"{mode}, {corner}"] = untimed
    except (CheckError, OSError) as error:
        print(f"handoff_check: {error}", file=sys.stderr)
        return 1

    # Slew is reported and not yet held to a limit
    try:
        if "slow" in args.corners:
            for mode in args.modes:
                slew_table(lines, args.tables, mode, "slow")
    except (CheckError, OSError) as error:
        print(f"handoff_check: {error}", file=sys.stderr)
        return 1

    for side in ("setup", "hold"):
        optimism, mode, corner, pin, path = worst[side]
        lines.append(f"Largest {side} optimism: {optimism:+.1f} ps at {pin} ({mode}, {corner}), flat path {path}")
    lines.append("")
    for name, untimed in untimed_pins.items():
        lines.append(f"Pins not timed in {name}:")
        for (models_status, flat_status), keys in sorted(untimed.items()):
            lines.append(f"  {models_status} in the models, {flat_status} flat: {' '.join(keys)}")
    lines.append("")
    lines.append(f"Problems: {len(problems)}")
    lines.extend(f"  {problem}" for problem in problems)
    text = "\n".join(lines) + "\n"
    (args.tables / "handoff_check.txt").write_text(text)
    print(text, end="")
    if problems:
        print(f"handoff_check: {len(problems)} problems, {args.tables / 'handoff_check.txt'}", file=sys.stderr)
        return 1
    print(f"handoff_check: {pins} pins compared in each mode and corner, {args.tables / 'handoff_check.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
