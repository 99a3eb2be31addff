#!/usr/bin/env python3
"""Copies of the kit's SEQ Liberty files with the clock gates' clock arc made unconditional."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

# The kit gives the CLK to GCLK fall arc of every clock gate (ICG cells) the
# condition below. We remove that one line, because with scan_en held high
# by case analysis sta then loses the rising clock edge at the gate, and the
# registers behind it go untimed. Timing must see the clock through the gate
# whatever the state of its enables.
CONDITION = '"(ENA) + (!ENA * SE)"'
GATES_PER_FILE = 10

GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*$")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")


class LibertyError(Exception):
    pass


def read_lines(path):
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        with opener(path, "rt") as handle:
            return handle.read().splitlines(keepends=True)
    except (OSError, UnicodeDecodeError) as error:
        raise LibertyError(f"{path}: {error}") from None


def conditions(path, lines):
    """Line numbers of the condition on each clock gate's CLK to GCLK arc."""
    stack = []
    in_string = False
    in_comment = False
    found = {}
    for number, line in enumerate(lines):
        top = stack[-1] if stack else None
        if top is not None and top["type"] == "timing" and not in_string and not in_comment:
            attribute = ATTRIBUTE.match(line)
            if attribute:
                top["attributes"][attribute.group(1)] = (attribute.group(2), number)

        # Braces outside strings and comments open and close groups
        header = ""
        index = 0
        while index < len(line):
            character = line[index]
            pair = line[index:index + 2]
            if in_comment:
                if pair == "*/":
                    in_comment = False
                    index += 1
            elif in_string:
                if character == '"':
                    in_string = False
                header += character
            elif pair == "/*":
                in_comment = True
                index += 1
            elif character == '"':
                in_string = True
                header += character
            elif character == "{":
                group = GROUP.match(header)
                if not group:
                    raise LibertyError(f"{path} line {number + 1}: group header '{header.strip()}' not read")
                stack.append({"type": group.group(1), "name": group.group(2).strip().strip('"'), "attributes": {}})
                header = ""
            elif character == "}":
                if not stack:
                    raise LibertyError(f"{path} line {number + 1}: '}}' without a group")
                closed = stack.pop()
                if closed["type"] == "timing":
                    check_arc(path, stack, closed, found)
                header = ""
            elif character == ";":
                header = ""
            else:
                header += character
            index += 1
    if stack or in_string or in_comment:
        raise LibertyError(f"{path}: ends inside a group, string or comment")
    return found


def check_arc(path, stack, timing, found):
    """Record the line of the condition on a clock gate's CLK to GCLK fall arc."""
    names = {entry["type"]: entry["name"] for entry in stack}
    if not names.get("cell", "").startswith("ICG") or names.get("pin") != "GCLK":
        return
    attributes = timing["attributes"]
    related = attributes.get("related_pin", ("", 0))[0]
    kind = attributes.get("timing_type", ("", 0))[0]
    value, number = attributes.get("when", ("", 0))
    if related != '"CLK"' or kind != "combinational_fall" or value != CONDITION:
        return
    cell = names["cell"]
    if cell in found:
        raise LibertyError(f"{path} line {number + 1}: {cell} has a second CLK to GCLK fall arc with {value}")
    found[cell] = number


def correct(path, out):
    lines = read_lines(path)
    found = conditions(path, lines)
    if len(found) != GATES_PER_FILE:
        raise LibertyError(f"{path}: {len(found)} clock gate arcs with the condition, not {GATES_PER_FILE}")
    removed = set(found.values())
    name = path.name[:-3] if path.suffix == ".gz" else path.name
    target = out / name
    partial = out / f".{name}.partial"
    partial.write_text("".join(line for number, line in enumerate(lines) if number not in removed))
    os.replace(partial, target)
    return target, sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True, help="folder for the corrected copies")
    parser.add_argument("files", type=Path, nargs="+", help="the kit's SEQ Liberty files")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    failed = 0
    for path in args.files:
        try:
            target, cells = correct(path, args.out)
        except LibertyError as error:
            print(f"seq_liberty: {error}", file=sys.stderr)
            failed += 1
            continue
        print(f"seq_liberty: {target}, condition removed in {len(cells)} cells ({cells[0]} to {cells[-1]})")
    if failed:
        print(f"seq_liberty: {failed} of {len(args.files)} files not written", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
