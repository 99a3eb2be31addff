#!/usr/bin/env python3
"""Markers that an ECO's routing added: those of the ECO's database that the
frozen database lacks.

    python3 flow/eco/new_markers.py ECO.rpt FROZEN.rpt OUT.rpt [--pairs] [--max N]

Both reports come from flow/eco/check_markers.tcl. A marker is its rule,
layer, box and nets; wires that the ECO kept give the frozen run's markers
again, so only the ECO's own remain. OUT lists them in the router's format,
for flow/eco/rip_markers.tcl (an empty file when there are none). The exit
status is 1 when more than N markers are new (0 unless given). A report
line that is not read stops the script (status 1), as does a missing
report, or a frozen report with no marker (the frozen row partition has
hundreds in rules that stock blocks break too, so an empty one means that
its check did not run).

With --pairs only markers between two different nets count. The check in
bands reports markers on a single net at the edges of its own tiles (on
the frozen row, which passes sign-off's routing check, 502 of its 556
markers name one net, many of them in columns at the same x), so a marker
on one net is not read as the ECO's.
"""
import re
import sys

MARKER = re.compile(r"violation type: (.+)\n\s*srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
                    r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)\n")


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"new_markers: {error}")
    markers = {}
    end = 0
    for match in MARKER.finditer(text):
        if text[end:match.start()].strip():
            sys.exit(f"new_markers: unread text in {path}: {text[end:match.start()].strip()[:80]}")
        end = match.end()
        kind, sources, layer = match.group(1).strip(), tuple(sorted(match.group(2).split())), match.group(7)
        box = tuple(round(float(match.group(index)), 4) for index in range(3, 7))
        markers.setdefault((kind, layer, box, sources), match.group(0))
    if text[end:].strip():
        sys.exit(f"new_markers: unread text in {path}: {text[end:].strip()[:80]}")
    return markers


def main():
    arguments = sys.argv[1:]
    pairs = "--pairs" in arguments
    arguments = [argument for argument in arguments if argument != "--pairs"]
    limit = 0
    if len(arguments) == 5 and arguments[3] == "--max" and arguments[4].isdigit():
        limit = int(arguments[4])
        arguments = arguments[:3]
    if len(arguments) != 3:
        sys.exit(__doc__)
    eco_path, frozen_path, out_path = arguments
    eco, frozen = read(eco_path), read(frozen_path)
    if not frozen:
        sys.exit(f"new_markers: no marker in {frozen_path}; the frozen check did not run or read nothing")
    if pairs:
        eco = {key: text for key, text in eco.items() if len(set(key[3])) > 1}
    added = [text for key, text in sorted(eco.items()) if key not in frozen]
    with open(out_path, "w") as out:
        out.write("".join(added))
    kinds = {}
    for key in eco:
        if key not in frozen:
            kinds[f"{key[0]} {key[1]}"] = kinds.get(f"{key[0]} {key[1]}", 0) + 1
    print(f"new_markers: {len(eco)} markers{' between two nets' if pairs else ''} in the ECO's database, "
          f"{len(frozen)} in the frozen one, "
          f"{len(added)} new" + (f" ({', '.join(f'{n} {k}' for k, n in sorted(kinds.items()))})" if kinds else ""))
    if len(added) > limit:
        sys.exit(f"new_markers: {len(added)} new markers, more than {limit}")


if __name__ == "__main__":
    main()
