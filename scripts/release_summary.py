#!/usr/bin/env python3
"""Pass or fail of every item of a release run (make signoff)."""

import argparse
import json
import re
import sys
from pathlib import Path

SLACK_LINE = re.compile(r"^worst slack (max|min) (\S+)$", re.M)
FLAT_REPORTS = ["func-slow", "func-fast", "shift-slow", "shift-fast"]


def fresh(path, start):
    """A file written by this release run, not left by an earlier one."""
    return path.is_file() and path.stat().st_mtime >= start


def exit_status(release, item):
    path = release / f"{item}.status"
    if not path.is_file():
        return False, "did not run"
    text = path.read_text().strip()
    if not text.isdigit():
        return False, f"exit status '{text}' not read"
    if text != "0":
        return False, f"exit {text}, see {release / (item + '.log')}"
    return True, "exit 0"


def signoff_verdict(folder, start):
    report = folder / "report.json"
    if not fresh(report, start):
        return False, f"no report.json from this run in {folder}"
    try:
        verdict = json.loads(report.read_text())["verdict"]
    except (OSError, ValueError, KeyError) as error:
        return False, f"{report} not read: {error}"
    return verdict == "PASS", f"SIGNOFF {verdict}"


def flat_slack(folder, start):
    """Setup and hold slack of every mode and corner, each at least 0."""
    misses = []
    worst = {}
    for name in FLAT_REPORTS:
        report = folder / f"{name}.txt"
        if not fresh(report, start):
            return False, f"no {name} report from this run in {folder}"
        found = dict(SLACK_LINE.findall(report.read_text()))
        for side in ("max", "min"):
            try:
                slack = float(found[side])
            except (KeyError, ValueError):
                return False, f"{side} slack not read in {report}"
            worst[side] = min(worst.get(side, slack), slack)
            if slack < 0:
                misses.append(f"{name} {'setup' if side == 'max' else 'hold'} {slack:+.1f} ps")
    if misses:
        return False, ", ".join(misses)
    return True, f"setup {worst['max']:+.1f} ps, hold {worst['min']:+.1f} ps"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release", type=Path, help="the run's folder, with its start file and ITEM.status files")
    parser.add_argument("--item", action="append", default=[], help="an item judged by its exit status")
    parser.add_argument("--signoff", action="append", default=[], type=Path, help="a level's sign-off folder")
    parser.add_argument("--flat", action="append", default=[], metavar="ITEM=FOLDER",
                        help="a flat timing item and its report folder")
    args = parser.parse_args()

    start_file = args.release / "start"
    if not start_file.is_file():
        print(f"release: no start file in {args.release}")
        return 1
    start = start_file.stat().st_mtime

    rows = []
    for item in args.item:
        rows.append((item, *exit_status(args.release, item)))
    for folder in args.signoff:
        rows.append((f"signoff {folder.name}", *signoff_verdict(folder, start)))
    for entry in args.flat:
        item, _, folder = entry.partition("=")
        passed, note = exit_status(args.release, item)
        if passed:
            passed, note = flat_slack(Path(folder), start)
        rows.append((f"{item} slack", passed, note))

    width = max(len(row[0]) for row in rows)
    lines = [f"{'item':<{width}}  result  note"]
    lines += [f"{item:<{width}}  {'PASS' if passed else 'FAIL':<6}  {note}" for item, passed, note in rows]
    failed = sum(not row[1] for row in rows)
    lines.append(f"RELEASE {'FAIL' if failed else 'PASS'}: {failed} of {len(rows)} items failed")
    text = "\n".join(lines)
    print(text)
    (args.release / "summary.txt").write_text(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
