#!/usr/bin/env python3
"""Label loop latency from the top-level bench's logs."""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

LIMIT_CYCLES = 5
FIGURES = ["label_forward_cycles", "reliability_return_cycles"]
FIGURE_LINE = re.compile(r"^FIGURE\s+(\w+)\s+(\S+)\s*$")


def default_logs():
    """One log per run of the bench that design.json lists, as scripts/bench.sh names them."""
    design = json.loads((ROOT / "design.json").read_text())
    tests = []
    for entry in design["bench"]["plusargs"]:
        match = re.search(r"\+test=(\w+)", entry)
        if match:
            tests.append(match[1])
    if not tests:
        raise RuntimeError("design.json names no +test run")
    return [ROOT / "build/bench/logs" / f"{test}.log" for test in tests]


def check_log(path, worst):
    """Return the problems found in one log, and raise the worst figures seen so far."""
    if not path.is_file():
        print(f"FAIL  {path.stem:14s} no log at {path}")
        return [f"no log at {path}"]
    lines = path.read_text(errors="replace").splitlines()
    problems = []

    # Verilator's own report follows $finish, so the verdict is the last line before it.
    verdict = [line for line in lines if not line.startswith("- ")]
    if not verdict or verdict[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        problems.append("the run did not pass, so its figures do not stand")

    found = {}
    for line in lines:
        match = FIGURE_LINE.match(line)
        if match and match[1] in FIGURES:
            try:
                value = float(match[2])
            except ValueError:
                problems.append(f"unreadable line {line!r}")
                continue
            found[match[1]] = max(found.get(match[1], value), value)
    for name in FIGURES:
        if name not in found:
            problems.append(f"no FIGURE {name}")
            continue
        worst[name] = max(worst.get(name, 0), found[name])
        if found[name] > LIMIT_CYCLES:
            problems.append(f"{name} {found[name]:g} is over the specification's limit of {LIMIT_CYCLES} cycles")
    shown = ", ".join(f"{name} {found[name]:g}" for name in FIGURES if name in found) or "no figures"
    print(f"{'FAIL' if problems else 'PASS'}  {path.stem:14s} {shown}")
    for problem in problems:
        print(f"      {problem}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="*", type=Path,
                        help="bench logs (default: build/bench/logs/TEST.log for each run in design.json)")
    args = parser.parse_args()

    failed = 0
    worst = {}
    try:
        logs = args.logs or default_logs()
    except (OSError, ValueError, KeyError, RuntimeError) as error:
        print(f"FAIL  runs not readable from design.json: {error}")
        logs = []
        failed = 1
    for path in logs:
        failed += bool(check_log(path, worst))

    if len(worst) == len(FIGURES):
        print(f"worst over {len(logs)} runs: " + ", ".join(f"{name} {worst[name]:g}" for name in FIGURES) +
              f" (limit {LIMIT_CYCLES})")
    print(f"{'LABEL LOOP FAIL' if failed or not logs else 'LABEL LOOP PASS'}: {failed} of {len(logs)} logs failed")
    return 1 if failed or not logs else 0


if __name__ == "__main__":
    sys.exit(main())
