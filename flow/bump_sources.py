"""Feed points of the top's supply nets at its bump sites, for sign-off's IR analysis

Run with `openroad -python -exit flow/bump_sources.py ODB OUT`. Bumps stand in
two columns, 25 um apart along each column and alternating between VDD and
VSS, so that each rail has a bump every 50 um, staggered between the
columns. Each bump's 16 um pad feeds the M9 straps of its net that it covers,
at three points across the pad.
"""
import sys

import odb
import openroad

COLUMNS_UM = (28.0, 85.0)
ROW_PITCH_UM = 25.0
PAD_UM = 16.0


def main(odb_path, out_path):
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    height = die.yMax() / dbu

    # M9 straps of each supply net, as x ranges
    straps = {"VDD": [], "VSS": []}
    for net in block.getNets():
        if net.getName() not in straps:
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia() or shape.getTechLayer().getName() != "M9":
                    continue
                straps[net.getName()].append((shape.xMin() / dbu, shape.xMax() / dbu,
                                              shape.yMin() / dbu, shape.yMax() / dbu))
    for name, found in straps.items():
        if not found:
            sys.exit(f"bump_sources: no M9 strap on {name} in {odb_path}")

    # Bump sites and their feed points
    sources = {"VDD": [], "VSS": []}
    row = 0
    y = ROW_PITCH_UM / 2
    while y + PAD_UM / 2 <= height:
        for index, x in enumerate(COLUMNS_UM):
            net = "VDD" if (row + index) % 2 == 0 else "VSS"
            for x_min, x_max, y_min, y_max in straps[net]:
                centre = (x_min + x_max) / 2
                if abs(centre - x) > PAD_UM / 2 or not y_min <= y <= y_max:
                    continue
                for offset in (-PAD_UM / 3, 0.0, PAD_UM / 3):
                    sources[net].append((round(centre, 3), round(y + offset, 3)))
        row += 1
        y += ROW_PITCH_UM

    lines = ["# Feed points of the supply nets at the top's bump sites",
             "# Written by flow/bump_sources.py from the final database", "[power]"]
    for net, points in sources.items():
        entries = ", ".join(f'["M9", {x}, {y}]' for x, y in points)
        lines.append(f"sources.{net} = [{entries}]")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"bump_sources: {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points")


main(sys.argv[1], sys.argv[2])
