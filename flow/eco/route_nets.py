"""Routing of an ECO's nets alone, with every other net's wires held

    openroad -python -exit flow/eco/route_nets.py SOURCE.odb SOURCE.def NETS.txt OUT.odb DRC.rpt

SOURCE holds the routed design after the ECO's edits, with the touched nets
(named in NETS, one a line) left without wires, as a database and as DEF. The detailed router, started
on a routed database, does not take the other nets' wires as obstacles in
its incremental passes (a first trial met 600,000 violations at 40% of its
first pass), so here a scratch copy of the design, read from the DEF (the
router's pin access crashed on a copy read from the database, in
dbITerm::setAccessPoint), turns every held net's
wires into special wires, which the router keeps and routes around. The
touched nets are routed globally and in detail there, and their wires are
copied into a second copy of SOURCE, whose other wires stay as they were;
OUT is that copy. Environment: ECO_LEFS (the technology LEF first), ECO_NEW_CELLS
(a file of the new cells' names, whose covering nets are routed again), ECO_THREADS,
ECO_SIGNAL_LAYERS (M2-M6), ECO_CLOCK_LAYERS.
"""
import os
import sys

import odb
import openroad


def segment(layer, start, end, width, start_ext, end_ext):
    """The rectangle of one wire segment, extended past its ends."""
    (x1, y1), (x2, y2) = start, end
    half = width // 2
    if start_ext is None:
        start_ext = half
    if end_ext is None:
        end_ext = half
    if y1 == y2:
        if x1 > x2:
            x1, x2, start_ext, end_ext = x2, x1, end_ext, start_ext
        return (layer, x1 - start_ext, y1 - half, x2 + end_ext, y1 + half)
    if x1 == x2:
        if y1 > y2:
            y1, y2, start_ext, end_ext = y2, y1, end_ext, start_ext
        return (layer, x1 - half, y1 - start_ext, x1 + half, y2 + end_ext)
    sys.exit(f"route_nets: diagonal segment {start} {end}")

# The wire's patch rectangles in order. The decoder's getRect takes its
# outputs by reference, which the Python binding cannot pass, so they are
# read from the wire's data: a RECT opcode (14) holds the first offset, and
# three operands (11) the others.
WIRE_RECT = 14
WIRE_OPERAND = 11


def raw_rects(wire):
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == WIRE_RECT:
            values = [wire.getData(index + offset) for offset in range(4)]
            if any(wire.getOpcode(index + offset) & 0x1F != WIRE_OPERAND for offset in (1, 2, 3)):
                sys.exit(f"route_nets: unread rectangle in the wire of {wire.getNet().getName()}")
            rects.append(values)
    return rects


def shapes(wire):
    """Rectangles and vias of a routed wire: ('box', layer, x1, y1, x2, y2) and ('via', via, x, y)."""
    found = []
    rects = raw_rects(wire)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points = {}
    layer = None
    width = 0
    previous = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.PATH:
            layer = decoder.getLayer()
            width = layer.getWidth()
            previous = None
        elif opcode in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            width = layer.getWidth()
            previous = None
            if opcode == odb.dbWireDecoder.JUNCTION:
                previous = (points[decoder.getJunctionValue()], None)
        elif opcode == odb.dbWireDecoder.RULE:
            width = decoder.getRule().getWidth()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                extension = None
            else:
                x, y, extension = decoder.getPoint_ext()
            if previous is not None and previous[0] != (x, y):
                found.append(("box",) + segment(layer, previous[0], (x, y), width, previous[1], extension))
            previous = ((x, y), extension)
            points[decoder.getJunctionId()] = (x, y)
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            x, y = previous[0]
            found.append(("via", via, x, y))
            points[decoder.getJunctionId()] = (x, y)
            layer = via.getTopLayer() if layer.getName() == via.getBottomLayer().getName() else via.getBottomLayer()
            width = layer.getWidth()
            previous = ((x, y), None)
        elif opcode == odb.dbWireDecoder.RECT:
            dx1, dy1, dx2, dy2 = rects.pop(0)
            x, y = previous[0]
            found.append(("box", layer, x + dx1, y + dy1, x + dx2, y + dy2))
        opcode = decoder.next()
    return found


TILE = 5000
LOW_LAYERS = ("M1", "M2", "M3")


def new_cell_boxes(block, path):
    """Outlines of the ECO's new cells, 0.1 um wider, by 5 um tile."""
    tiles = {}
    if not path:
        return tiles
    for name in open(path).read().split():
        inst = block.findInst(name)
        if inst is None:
            sys.exit(f"route_nets: no new cell {name}")
        box = inst.getBBox()
        rect = (box.xMin() - 100, box.yMin() - 100, box.xMax() + 100, box.yMax() + 100)
        for tx in range(rect[0] // TILE, rect[2] // TILE + 1):
            for ty in range(rect[1] // TILE, rect[3] // TILE + 1):
                tiles.setdefault((tx, ty), []).append(rect)
    return tiles


def covers(found, tiles):
    """Whether a shape on M1 to M3 overlaps a new cell."""
    for shape in found:
        if shape[0] == "box":
            _, layer, x1, y1, x2, y2 = shape
            if layer.getName() not in LOW_LAYERS:
                continue
        else:
            _, via, x, y = shape
            if via.getBottomLayer().getName() not in LOW_LAYERS:
                continue
            x1, y1, x2, y2 = x - 50, y - 50, x + 50, y + 50
        for tx in range(x1 // TILE, x2 // TILE + 1):
            for ty in range(y1 // TILE, y2 // TILE + 1):
                for rx1, ry1, rx2, ry2 in tiles.get((tx, ty), ()):
                    if x1 < rx2 and rx1 < x2 and y1 < ry2 and ry1 < y2:
                        return True
    return False


def hold(net):
    """The net's wires become special wires of the same shapes."""
    wire = net.getWire()
    swire = odb.dbSWire.create(net, "ROUTED")
    for shape in shapes(wire):
        if shape[0] == "box":
            _, layer, x1, y1, x2, y2 = shape
            odb.dbSBox.create(swire, layer, x1, y1, x2, y2, "NONE")
        else:
            _, via, x, y = shape
            odb.dbSBox.create(swire, via, x, y, "NONE")
    odb.dbWire.destroy(wire)
    net.setSpecial()


def copy_wire(source, target, block):
    """The source net's wire, encoded again on the target net."""
    tech = block.getTech()
    if target.getWire() is not None:
        odb.dbWire.destroy(target.getWire())
    wire = odb.dbWire.create(target)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    rects = raw_rects(source.getWire())
    decoder = odb.dbWireDecoder()
    decoder.begin(source.getWire())
    ids = {}
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = tech.findLayer(decoder.getLayer().getName())
            wire_type = decoder.getWireType()
            if opcode == odb.dbWireDecoder.PATH:
                encoder.newPath(layer, wire_type)
            elif opcode == odb.dbWireDecoder.JUNCTION:
                encoder.newPath(ids[decoder.getJunctionValue()], wire_type)
            elif opcode == odb.dbWireDecoder.SHORT:
                encoder.newPathShort(ids[decoder.getJunctionValue()], layer, wire_type)
            else:
                encoder.newPathVirtualWire(ids[decoder.getJunctionValue()], layer, wire_type)
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            ids[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            ids[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            if via is None:
                sys.exit(f"route_nets: no tech via {decoder.getTechVia().getName()}")
            ids[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == odb.dbWireDecoder.VIA:
            via = block.findVia(decoder.getVia().getName())
            if via is None:
                sys.exit(f"route_nets: no via {decoder.getVia().getName()} in the target block")
            ids[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == odb.dbWireDecoder.RECT:
            encoder.addRect(*rects.pop(0))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            inst = block.findInst(iterm.getInst().getName())
            twin = inst.findITerm(iterm.getMTerm().getName()) if inst is not None else None
            if twin is None:
                sys.exit(f"route_nets: no twin of {iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
            encoder.addITerm(twin)
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        elif opcode == odb.dbWireDecoder.RULE:
            sys.exit(f"route_nets: {source.getName()} has a non-default rule")
        opcode = decoder.next()
    encoder.end()


def main(source, source_def, nets_file, out, drc_report):
    tech = openroad.Tech()
    for lef in os.environ["ECO_LEFS"].split():
        tech.readLef(lef)
    design = openroad.Design(tech)
    design.readDef(source_def)
    block = design.getBlock()
    touched = sorted({line.strip() for line in open(nets_file) if line.strip()})
    for name in touched:
        if block.findNet(name) is None:
            sys.exit(f"route_nets: no net {name}")

    if not touched:
        target_db = odb.dbDatabase.create()
        odb.read_db(target_db, source)
        odb.write_db(target_db, out)
        open(drc_report, "w").close()
        print("route_nets: no net to route")
        return

    # Nets whose wires pass over a new cell on M1 to M3 are routed again
    # too: held, they covered the new cells' pins, and a trial that held
    # them met 6,182 violations (1,023 shorts on M2) in its first pass.
    boxes = new_cell_boxes(block, os.environ.get("ECO_NEW_CELLS", ""))
    held = 0
    released = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getName() in touched or net.getWire() is None:
            continue
        if boxes and covers(shapes(net.getWire()), boxes):
            odb.dbWire.destroy(net.getWire())
            released.append(net.getName())
            continue
        hold(net)
        held += 1
    touched = sorted(set(touched) | set(released))
    print(f"route_nets: {held} nets held as special wires, {len(released)} over new cells released, "
          f"{len(touched)} to route")
    with open(out.replace(".odb", "_nets.txt"), "w") as handle:
        handle.write("\n".join(touched) + "\n")

    signal = os.environ.get("ECO_SIGNAL_LAYERS", "M2-M6")
    clock = os.environ.get("ECO_CLOCK_LAYERS", signal)
    design.evalTclString(f"set_thread_count {os.environ.get('ECO_THREADS', '4')}")
    design.evalTclString(f"set_routing_layers -signal {signal} -clock {clock}")
    design.evalTclString(f"set_global_routing_layer_adjustment {signal} 0.25")
    # Global routing builds its guides on the router's pin access points,
    # as the flow's global route stage does
    design.evalTclString("pin_access")
    design.evalTclString("global_route")
    design.evalTclString(f"detailed_route -output_drc {drc_report} -verbose 1")
    count_file = drc_report + ".count"
    design.evalTclString(f"set handle [open {count_file} w]; puts $handle [detailed_route_num_drvs]; close $handle")
    count = open(count_file).read().strip()
    if not count.isdigit():
        sys.exit(f"route_nets: detailed routing did not run (count '{count}')")
    violations = int(count)

    # The scratch copy is kept beside the result, for a look at the routes
    odb.write_db(design.getDb(), out.replace(".odb", "_scratch.odb"))

    target_db = odb.dbDatabase.create()
    odb.read_db(target_db, source)
    target = target_db.getChip().getBlock()
    for name in touched:
        net = block.findNet(name)
        if net.getWire() is None:
            if net.getITermCount() + net.getBTermCount() > 1:
                sys.exit(f"route_nets: {name} was not routed")
            continue
        copy_wire(net, target.findNet(name), target)
    odb.write_db(target_db, out)
    print(f"route_nets: {len(touched)} nets routed, {violations} violations")
    if violations:
        sys.exit(f"route_nets: {violations} routing violations, see {drc_report}")


main(*sys.argv[1:6])
