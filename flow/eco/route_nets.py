"""Routing of an ECO's nets, with the wires of the nets beyond its region held

    openroad -python -exit flow/eco/route_nets.py SOURCE.odb SOURCE.def NETS.txt OUT.odb DRC.rpt

SOURCE holds the routed design after the ECO's edits, with the touched nets
(named in NETS, one a line) left without wires, as a database and as DEF.
A scratch copy is read from the DEF (the router's pin access crashed on a
copy read from the database, in dbITerm::setAccessPoint). In it the touched
nets, and the nets whose wires cover a new cell, are routed from their
guides. The other nets with a wire in the ECO's region keep it as a routed
wire, which the router checks against every rule and may move, and the nets
beyond the region are held as special wires, which it routes around. Every
net whose wires changed is copied into a second copy of SOURCE, whose other
wires stay as they were; OUT is that copy, and OUT_nets.txt names the nets
that it routed again. Environment: ECO_LEFS (the technology LEF first),
ECO_NEW_CELLS (a file of the new cells' names), ECO_THREADS,
ECO_SIGNAL_LAYERS (M2-M6), ECO_CLOCK_LAYERS, ECO_END_ITER (the router's
last pass, 64 unless set), ECO_MARKERS_LEFT (how many markers may stay
for a marker round; 0 unless set, and the script fails above it) and
ECO_REGION_NETS (a file of nets whose guides widen the region).
"""
import os
import re
import shutil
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


def nodes(wire):
    """Via centres, on both of their layers, and segment ends of a routed wire: (layer name, x, y)."""
    found = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points = {}
    layer = None
    point = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            point = points[decoder.getJunctionValue()] if opcode == odb.dbWireDecoder.JUNCTION else None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2])
            found.add((layer.getName(),) + point)
            points[decoder.getJunctionId()] = point
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            for end in (via.getBottomLayer(), via.getTopLayer()):
                found.add((end.getName(),) + point)
            points[decoder.getJunctionId()] = point
            layer = via.getTopLayer() if layer.getName() == via.getBottomLayer().getName() else via.getBottomLayer()
        opcode = decoder.next()
    return found


def pin_boxes(iterm):
    """An instance pin's shapes in the block, as (layer name, x1, y1, x2, y2)."""
    transform = iterm.getInst().getTransform()
    boxes = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            if box.getTechLayer() is None:
                continue
            low = odb.Point(box.xMin(), box.yMin())
            high = odb.Point(box.xMax(), box.yMax())
            transform.apply(low)
            transform.apply(high)
            boxes.append((box.getTechLayer().getName(), min(low.x(), high.x()), min(low.y(), high.y()),
                          max(low.x(), high.x()), max(low.y(), high.y())))
    return boxes


def pin_key(mpin):
    return (mpin.getMTerm().getMaster().getName(), mpin.getMTerm().getName(), mpin.getId())


def access_classes(block):
    """Every access point of each master pin and pin access index.

    The binding gives an instance pin only its preferred access points, and
    the rest only as the block's list. There the points of one master pin
    come in one run of ids, index after index, and the preferred points of
    each index's instances mark its part of the run. Returns, by (pin key,
    index), the points from its first to its last preferred point (sure) and
    those up to the neighbouring indices' preferred points (possible), each
    as (layer name, x, y) from the instance's lower left corner, which is
    where odb counts them from in every orientation."""
    runs = {}
    for point in block.getAccessPoints():
        if point.getMPin() is None:
            continue
        x, y = point.getPoint()
        runs.setdefault(pin_key(point.getMPin()), []).append((point.getId(), (point.getLayer().getName(), x, y)))
    marks = {}
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            for point in iterm.getPrefAccessPoints():
                key = (pin_key(point.getMPin()), inst.getPinAccessIdx())
                first, last = marks.get(key, (point.getId(), point.getId()))
                marks[key] = (min(first, point.getId()), max(last, point.getId()))
    indices = {}
    for (key, index), span in marks.items():
        indices.setdefault(key, []).append((index, span))
    classes = {}
    for key, spans in indices.items():
        spans.sort()
        for number, (index, (first, last)) in enumerate(spans):
            if number > 0 and spans[number - 1][1][1] >= first:
                sys.exit(f"route_nets: access points of {key} out of index order")
            low = spans[number - 1][1][1] if number > 0 else -1
            high = spans[number + 1][1][0] if number + 1 < len(spans) else float("inf")
            run = runs.get(key, [])
            classes[(key, index)] = ({place for id_, place in run if first <= id_ <= last},
                                     {place for id_, place in run if low < id_ < high})
    return classes


def contacts(net):
    """Where a net's wire meets its instance pins: (iterm, layer name, x, y)."""
    found = []
    points = nodes(net.getWire())
    for iterm in net.getITerms():
        boxes = pin_boxes(iterm)
        for layer, x, y in points:
            if any(name == layer and x1 <= x <= x2 and y1 <= y <= y2 for name, x1, y1, x2, y2 in boxes):
                found.append((iterm, layer, x, y))
    return found


def contact_access(contact, classes):
    """'on', 'off' or 'unsure': whether a contact lies on an access point of its pin."""
    iterm, layer, x, y = contact
    inst = iterm.getInst()
    left, bottom = inst.getLocation()
    place = (layer, x - left, y - bottom)
    keys = [(pin_key(mpin), inst.getPinAccessIdx()) for mpin in iterm.getMTerm().getMPins()]
    if any(place in classes.get(key, (set(), set()))[0] for key in keys):
        return "on"
    if any(place in classes.get(key, (set(), set()))[1] for key in keys):
        return "unsure"
    return "off"


# The ECO's region, as squares of 0.5 um: the new cells and the guides of
# every net routed again, 1 um wider
GRID = 500
MARGIN = 1000


def mark(squares, box, margin):
    for gx in range((box.xMin() - margin) // GRID, (box.xMax() + margin - 1) // GRID + 1):
        for gy in range((box.yMin() - margin) // GRID, (box.yMax() + margin - 1) // GRID + 1):
            squares.add((gx, gy))


def cell_squares(block, path, margin):
    squares = set()
    for name in open(path).read().split() if path else ():
        inst = block.findInst(name)
        if inst is None:
            sys.exit(f"route_nets: no new cell {name}")
        mark(squares, inst.getBBox(), margin)
    return squares


# New cells by 5 um tile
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


def inside(found, squares):
    """Whether a wire reaches into the squares."""
    for shape in found:
        if shape[0] == "box":
            _, _, x1, y1, x2, y2 = shape
        else:
            _, _, x, y = shape
            x1, y1, x2, y2 = x - 50, y - 50, x + 50, y + 50
        for gx in range(x1 // GRID, (x2 - 1) // GRID + 1):
            for gy in range(y1 // GRID, (y2 - 1) // GRID + 1):
                if (gx, gy) in squares:
                    return True
    return False


def geometry(found):
    """A wire's shapes by layer and via name, for comparison across databases."""
    named = []
    for shape in found:
        if shape[0] == "box":
            named.append(("box", shape[1].getName()) + tuple(shape[2:]))
        else:
            named.append(("via", shape[1].getName(), shape[2], shape[3]))
    return sorted(named)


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


def target_rule(rule, layer, block):
    """The target's layer rule of the same non-default rule as a source layer rule."""
    name = rule.getNonDefaultRule().getName()
    found = block.findNonDefaultRule(name) if rule.isBlockRule() else block.getTech().findNonDefaultRule(name)
    if found is None or found.getLayerRule(layer) is None:
        sys.exit(f"route_nets: no rule {name} on {layer.getName()} in the target")
    return found.getLayerRule(layer)


def copy_wire(source, target, block):
    """The source net's wire, encoded again on the target net."""
    tech = block.getTech()
    if target.getWire() is not None:
        odb.dbWire.destroy(target.getWire())
    rects = raw_rects(source.getWire())
    decoder = odb.dbWireDecoder()
    decoder.begin(source.getWire())
    # Decoded first, since a path's rule follows its opening opcode
    steps = []
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            value = decoder.getJunctionValue() if opcode != odb.dbWireDecoder.PATH else None
            steps.append([opcode, tech.findLayer(decoder.getLayer().getName()), decoder.getWireType(), value, None])
        elif opcode == odb.dbWireDecoder.RULE:
            if not steps or steps[-1][0] not in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION):
                sys.exit(f"route_nets: rule out of place in the wire of {source.getName()}")
            steps[-1][4] = target_rule(decoder.getRule(), steps[-1][1], block)
        elif opcode == odb.dbWireDecoder.POINT:
            steps.append([opcode, decoder.getPoint(), decoder.getJunctionId()])
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            steps.append([opcode, decoder.getPoint_ext(), decoder.getJunctionId()])
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            if via is None:
                sys.exit(f"route_nets: no tech via {decoder.getTechVia().getName()}")
            steps.append([opcode, via, decoder.getJunctionId()])
        elif opcode == odb.dbWireDecoder.VIA:
            via = block.findVia(decoder.getVia().getName())
            if via is None:
                sys.exit(f"route_nets: no via {decoder.getVia().getName()} in the target block")
            steps.append([opcode, via, decoder.getJunctionId()])
        elif opcode == odb.dbWireDecoder.RECT:
            steps.append([opcode, rects.pop(0)])
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            inst = block.findInst(iterm.getInst().getName())
            twin = inst.findITerm(iterm.getMTerm().getName()) if inst is not None else None
            if twin is None:
                sys.exit(f"route_nets: no twin of {iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
            steps.append([opcode, twin])
        elif opcode == odb.dbWireDecoder.BTERM:
            steps.append([opcode, block.findBTerm(decoder.getBTerm().getName())])
        opcode = decoder.next()

    wire = odb.dbWire.create(target)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    ids = {}
    for step in steps:
        opcode = step[0]
        if opcode == odb.dbWireDecoder.PATH:
            _, layer, wire_type, _, rule = step
            if rule is None:
                encoder.newPath(layer, wire_type)
            else:
                encoder.newPath(layer, wire_type, rule)
        elif opcode == odb.dbWireDecoder.JUNCTION:
            _, layer, wire_type, value, rule = step
            if rule is None:
                encoder.newPath(ids[value], wire_type)
            else:
                encoder.newPath(ids[value], wire_type, rule)
        elif opcode == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(ids[step[3]], step[1], step[2])
        elif opcode == odb.dbWireDecoder.VWIRE:
            encoder.newPathVirtualWire(ids[step[3]], step[1], step[2])
        elif opcode == odb.dbWireDecoder.POINT:
            ids[step[2]] = encoder.addPoint(*step[1])
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            ids[step[2]] = encoder.addPoint(*step[1])
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            ids[step[2]] = encoder.addTechVia(step[1])
        elif opcode == odb.dbWireDecoder.VIA:
            ids[step[2]] = encoder.addVia(step[1])
        elif opcode == odb.dbWireDecoder.RECT:
            encoder.addRect(*step[1])
        elif opcode == odb.dbWireDecoder.ITERM:
            encoder.addITerm(step[1])
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(step[1])
    encoder.end()


def main(source, source_def, nets_file, out, drc_report):
    target_db = odb.dbDatabase.create()
    odb.read_db(target_db, source)
    target = target_db.getChip().getBlock()
    tech = openroad.Tech()
    for lef in os.environ["ECO_LEFS"].split():
        tech.readLef(lef)
    design = openroad.Design(tech)
    design.readDef(source_def)
    block = design.getBlock()
    touched = sorted({line.strip() for line in open(nets_file) if line.strip()})
    for name in touched:
        if block.findNet(name) is None or target.findNet(name) is None:
            sys.exit(f"route_nets: no net {name}")

    if not touched:
        odb.write_db(target_db, out)
        open(drc_report, "w").close()
        print("route_nets: no net to route")
        return

    # Nets whose wires pass over a new cell on M1 to M3 are routed again:
    # held, they covered the new cells' pins (6,182 violations, 1,023 shorts
    # on M2, in the first pass). The other nets with a wire in the ECO's
    # region stay routed nets, which the router may move where it needs the
    # room; held as special wires too, they left 551 violations after eleven
    # passes. Every net beyond the region is held as special wires.
    cells = new_cell_boxes(target, os.environ.get("ECO_NEW_CELLS", ""))
    released = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getName() not in touched and net.getWire() is not None and covers(shapes(net.getWire()), cells):
            odb.dbWire.destroy(net.getWire())
            released.append(net.getName())
    touched = sorted(set(touched) | set(released))
    squares = cell_squares(target, os.environ.get("ECO_NEW_CELLS", ""), MARGIN)
    # ECO_REGION_NETS names nets whose guides widen the region though they
    # keep their wires: the marker round takes the first round's routed nets,
    # so that the wires around its few nets stay movable rather than held
    region_file = os.environ.get("ECO_REGION_NETS", "")
    region_nets = [line.strip() for line in open(region_file) if line.strip()] if region_file else []
    for name in region_nets:
        if target.findNet(name) is None:
            sys.exit(f"route_nets: no region net {name}")
    for name in touched + region_nets:
        for guide in target.findNet(name).getGuides():
            mark(squares, guide.getBox(), MARGIN)
    if region_nets:
        print(f"route_nets: guides of {len(region_nets)} more nets widen the region")
    neighbours = []
    held = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getName() in touched or net.getWire() is None:
            continue
        if inside(shapes(net.getWire()), squares):
            neighbours.append(net.getName())
            continue
        hold(net)
        held += 1
    print(f"route_nets: {len(touched)} nets to route ({len(released)} of them over new cells), "
          f"{len(neighbours)} routed nets in their region, {held} nets held as special wires")

    # DEF carries no guides: the touched nets' come from the edit step's
    # global routing, the neighbours' from the start database's
    layers = design.getDb().getTech()
    for name in touched + neighbours:
        net = block.findNet(name)
        for guide in target.findNet(name).getGuides():
            via_layer = guide.getViaLayer()
            odb.dbGuide.create(net, layers.findLayer(guide.getLayer().getName()),
                               None if via_layer is None else layers.findLayer(via_layer.getName()),
                               guide.getBox(), guide.isCongested())

    signal = os.environ.get("ECO_SIGNAL_LAYERS", "M2-M6")
    clock = os.environ.get("ECO_CLOCK_LAYERS", signal)
    design.evalTclString(f"set_thread_count {os.environ.get('ECO_THREADS', '4')}")
    design.evalTclString(f"set_routing_layers -signal {signal} -clock {clock}")

    # A kept wire on a pin that has lost its access points beside the new
    # cells stops the router once it rips that net up (DRT-1231, seen in the
    # third pass on a scan input), so such nets lose their wires first.
    # Some such pins keep an access point here and still stop the router,
    # so a run that stops on DRT-1231 starts again with those nets' wires
    # gone too (ECO_NO_ACCESS names them), three times at most.
    design.evalTclString("pin_access")
    blocked = []
    for name in neighbours:
        net = block.findNet(name)
        if any(not iterm.getPrefAccessPoints() for iterm in net.getITerms()):
            blocked.append(name)
    print(f"route_nets: {len(blocked)} routed nets on pins without access points routed again")

    # A repair pass takes a pin into a worker wherever a via or segment end
    # of a kept wire lies on it, and stops (DRT-1231) when none of the pin's
    # access points lies in that worker's box. The frozen router left such
    # ends off the access points on the M2 bars of scan flops (21 on the
    # row, every pin that stopped a late ECO trial among them), and pin
    # access on DEF drops some of the frozen run's points on SRAM pins, so
    # nets that meet a pin off all of its points lose their wires too.
    classes = access_classes(block) if neighbours else {}
    stray = []
    tally = {"on": 0, "off": 0, "unsure": 0}
    for name in sorted(set(neighbours) - set(blocked)):
        found = [contact_access(contact, classes) for contact in contacts(block.findNet(name))]
        for state in found:
            tally[state] += 1
        if "off" in found:
            stray.append(name)
    blocked += stray
    print(f"route_nets: kept wires meet their pins at {sum(tally.values())} places, {tally['on']} on an access point, "
          f"{tally['off']} off every one, {tally['unsure']} unsure")
    print(f"route_nets: {len(stray)} routed nets meet a pin off its access points, routed again")

    no_access = out.replace(".odb", "_no_access.txt")
    if os.environ.get("ECO_NO_ACCESS"):
        blocked += [line.strip() for line in open(no_access) if line.strip() in neighbours]
    for name in sorted(set(blocked)):
        odb.dbWire.destroy(block.findNet(name).getWire())
    neighbours = sorted(set(neighbours) - set(blocked))
    touched = sorted(set(touched) | set(blocked))
    print(f"route_nets: {len(touched)} nets to route, {len(neighbours)} routed nets kept in their region")

    # The router's own lines are kept, since its error names the pin
    route_log = drc_report + ".log"
    message_file = drc_report + ".error"
    design.evalTclString(f"set handle [open {message_file} w]\n"
                         f"if {{[catch {{tee -file {route_log} "
                         f"{{detailed_route -output_drc {drc_report} -droute_end_iter {os.environ.get('ECO_END_ITER', '64')} -drc_report_iter_step 1 -verbose 1}}}} message]}} "
                         f"{{puts $handle $message}}\nclose $handle")
    message = open(message_file).read()
    pins = re.findall(r"Pin (\S+) does not have access point", open(route_log).read())
    retry = int(os.environ.get("ECO_RETRY", "0"))
    if pins and retry < 3:
        with open(no_access, "a" if os.environ.get("ECO_NO_ACCESS") else "w") as handle:
            for pin in pins:
                inst_name, _, term_name = pin.rpartition("/")
                inst = block.findInst(inst_name) or block.findInst(inst_name.replace("\\", ""))
                if inst is None:
                    sys.exit(f"route_nets: no instance of {pin}")
                handle.write(inst.findITerm(term_name).getNet().getName() + "\n")
        print(f"route_nets: DRT-1231 on {', '.join(pins)}; starting again")
        sys.stdout.flush()
        os.environ["ECO_NO_ACCESS"] = "1"
        os.environ["ECO_RETRY"] = str(retry + 1)
        openroad_exe = shutil.which("openroad")
        os.execv(openroad_exe, [openroad_exe, "-python", "-no_init", "-no_splash", "-exit"] + sys.argv[:6])
    if message.strip():
        sys.exit(f"route_nets: detailed routing stopped: {message.strip()}")
    count_file = drc_report + ".count"
    design.evalTclString(f"set handle [open {count_file} w]; puts $handle [detailed_route_num_drvs]; close $handle")
    count = open(count_file).read().strip()
    if not count.isdigit():
        sys.exit(f"route_nets: detailed routing did not run (count '{count}')")
    violations = int(count)

    # The scratch copy is kept beside the result, for a look at the routes
    odb.write_db(design.getDb(), out.replace(".odb", "_scratch.odb"))

    for name in touched:
        net = block.findNet(name)
        if net.getWire() is None:
            if net.getITermCount() + net.getBTermCount() > 1:
                sys.exit(f"route_nets: {name} was not routed")
            continue
        copy_wire(net, target.findNet(name), target)
    moved = []
    for name in neighbours:
        net = block.findNet(name)
        if net.getWire() is None:
            sys.exit(f"route_nets: {name} lost its wire")
        if geometry(shapes(net.getWire())) != geometry(shapes(target.findNet(name).getWire())):
            copy_wire(net, target.findNet(name), target)
            moved.append(name)
    odb.write_db(target_db, out)
    with open(out.replace(".odb", "_nets.txt"), "w") as handle:
        handle.write("\n".join(touched + moved) + "\n")
    print(f"route_nets: {len(touched)} nets routed, {len(moved)} neighbours moved, {violations} violations")
    # A first round may leave a few markers to the marker round
    # (flow/eco/rip_markers.tcl and this script again on their nets)
    if violations > int(os.environ.get("ECO_MARKERS_LEFT", "0")):
        sys.exit(f"route_nets: {violations} routing violations, see {drc_report}")
    if violations:
        print(f"route_nets: {violations} routing violations left to the marker round, see {drc_report}")


if __name__ == "__main__":
    main(*sys.argv[1:6])
