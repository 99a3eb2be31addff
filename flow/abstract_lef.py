"""Obstructions of a partition's abstract LEF over its whole outline

Run as `python3 flow/abstract_lef.py LEF`; the file is rewritten in place.
The flow's abstract obstructs each layer that the block uses by the box of
its shapes, and that box moves with fill: the row's views from the globally
routed and from the final database differed by 36 nm at the bottom edge on
all twelve layers, so a top built on the early view failed sign-off's
comparison with the final one. Every obstruction here covers the outline,
which is the same at every stage and holds every shape of the block.
"""
import re
import sys


def main(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"abstract_lef: no SIZE in {path}")
    width, height = size.group(1), size.group(2)
    start = text.find("\n  OBS")
    end = text.find("\n  END", start + 1)
    if start < 0 or end < 0:
        sys.exit(f"abstract_lef: no OBS section in {path}")
    section, count = re.subn(r"RECT\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s*;",
                             f"RECT 0 0 {width} {height} ;", text[start:end])
    if count == 0:
        sys.exit(f"abstract_lef: no obstruction in {path}")
    with open(path, "w") as out:
        out.write(text[:start] + section + text[end:])
    print(f"abstract_lef: {count} obstructions of {path} over 0 0 {width} {height}")


main(sys.argv[1])
