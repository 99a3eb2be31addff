"""Kept nets of a routed row whose wires can stop the router on DRT-1231

    openroad -python -no_init -exit flow/eco/stray_access.py IN.odb OUT.txt [ROUTED.txt]

OUT names one net a line. ROUTED names the nets that the round routes
again, which are not kept. ECO_THREADS sets the threads of pin access (4).
"""
import ctypes
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb  # noqa: E402
import openroad  # noqa: E402
import route_nets as rn  # noqa: E402


def fail(message):
    sys.stdout.flush()
    sys.exit(f"stray_access: {message}")


def read_names(path, block):
    names = set()
    for number, line in enumerate(open(path), 1):
        name = line.strip()
        if not name or name.startswith("#"):
            continue
        net = block.findNet(name) or block.findNet(name.replace("\\", ""))
        if net is None:
            fail(f"{path}:{number}: no net {name}")
        names.add(net.getName())
    return names


# The binding returns a master pin's access points by pin access class
# only as a pointer to a vector of vectors, so the vectors are read with
# ctypes (begin and end pointers, libstdc++ layout). Every pointer must be
# one of the block's access points, and every preferred access point must
# lie in its own class, or the script stops. The copy that the binding
# makes has no destructor, so it is disowned to keep the log free of a
# warning a pin.
WORD = 8
VECTOR = 3 * WORD


def pointers(address):
    begin = ctypes.c_uint64.from_address(address).value
    end = ctypes.c_uint64.from_address(address + WORD).value
    if end < begin or (end - begin) % WORD:
        fail(f"unreadable vector at {address:#x}")
    return begin, end


def class_points(mpin, known):
    vectors = mpin.getPinAccess()
    vectors.disown()
    begin, end = pointers(int(vectors))
    if (end - begin) % VECTOR:
        fail(f"unreadable access point classes of {mpin.getMTerm().getName()}")
    classes = []
    for start in range(begin, end, VECTOR):
        first, last = pointers(start)
        points = []
        for slot in range(first, last, WORD):
            pointer = ctypes.c_uint64.from_address(slot).value
            if pointer not in known:
                fail(f"unknown access point in the classes of {mpin.getMTerm().getName()}")
            points.append(known[pointer])
        classes.append(points)
    return classes


def contacts(wire):
    """Via centres on both layers and ends written with no extension: (layer, x, y, kind)."""
    found = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.POINT:
            point = tuple(decoder.getPoint())
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            point = (x, y)
            if extension == 0:
                found.add((layer.getName(), x, y, "end"))
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            for end in (via.getBottomLayer(), via.getTopLayer()):
                found.add((end.getName(),) + point + ("via",))
            layer = via.getTopLayer() if layer.getName() == via.getBottomLayer().getName() else via.getBottomLayer()
        opcode = decoder.next()
    return found


def spans(value, lines):
    """The gcell intervals whose closed span holds value: two when it lies on a line."""
    low = max((line for line in lines if line <= value), default=lines[0])
    high = min((line for line in lines if line > value), default=lines[-1])
    if value == low and low != lines[0]:
        before = max(line for line in lines if line < value)
        return [(before, low), (low, high)] if high > low else [(before, low)]
    return [(low, high)]


def stranded(x, y, points, xlines, ylines):
    """The gcells around (x, y) that hold none of the points."""
    empty = []
    for x1, x2 in spans(x, xlines):
        for y1, y2 in spans(y, ylines):
            if not any(x1 <= px <= x2 and y1 <= py <= y2 for px, py in points):
                empty.append((x1, y1, x2, y2))
    return empty


def main(source, out, routed_file=None):
    if os.path.exists(out):
        os.remove(out)
    for path in (source, routed_file):
        if path and not os.path.isfile(path):
            fail(f"no file {path}")
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(source)
    block = design.getBlock()
    if block is None:
        fail(f"no block in {source}")
    routed = read_names(routed_file, block) if routed_file else set()

    # Gcell lines, the die's edges included
    grid = block.getGCellGrid()
    if grid is None:
        fail("no gcell grid in the database")
    die = block.getDieArea()
    xlines = sorted(set(grid.getGridX()) | {die.xMin(), die.xMax()})
    ylines = sorted(set(grid.getGridY()) | {die.yMin(), die.yMax()})

    # detailed_route runs pin access again on the database that it reads,
    # so the access points stored in IN do not count
    design.evalTclString(f"set_thread_count {os.environ.get('ECO_THREADS', '4')}")
    design.evalTclString("pin_access")
    known = {int(point.this): point for point in block.getAccessPoints()}
    if not known:
        fail("pin access gave no access point")
    classes = {}
    for master in {inst.getMaster() for inst in block.getInsts()}:
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                classes[(master.getName(), mterm.getName(), mpin.getId())] = class_points(mpin, known)

    def own_points(iterm):
        inst = iterm.getInst()
        index = inst.getPinAccessIdx()
        left, bottom = inst.getBBox().xMin(), inst.getBBox().yMin()
        points = []
        for mpin in iterm.getMTerm().getMPins():
            runs = classes[(inst.getMaster().getName(), iterm.getMTerm().getName(), mpin.getId())]
            if index < len(runs):
                points += [(left + point.getPoint()[0], bottom + point.getPoint()[1]) for point in runs[index]]
        return points

    # Preferred access points against their classes
    checked_prefs = 0
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            for pref in iterm.getPrefAccessPoints():
                runs = classes[(inst.getMaster().getName(), iterm.getMTerm().getName(), pref.getMPin().getId())]
                index = inst.getPinAccessIdx()
                if index >= len(runs) or pref.getId() not in {point.getId() for point in runs[index]}:
                    fail(f"preferred access point of {inst.getName()}/{iterm.getMTerm().getName()} outside its class")
                checked_prefs += 1

    # A repair pass takes a kept wire's pin into a worker where a via centre
    # or an end written with no extension lies on the pin inside the
    # worker's box, and stops (DRT-1231) when none of the pin's access
    # points of its class lies in that box. Worker boxes follow the gcell
    # lines, so a contact is at risk when a gcell around it holds none.
    kept = 0
    total = 0
    off = 0
    found = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        if net.getName() in routed:
            continue
        kept += 1
        places = contacts(net.getWire())
        terms = []
        for iterm in net.getITerms():
            terms.append((f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}", rn.pin_boxes(iterm), iterm))
        for bterm in net.getBTerms():
            shapes = []
            points = []
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.getTechLayer() is not None:
                        shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                points += [tuple(point.getPoint()) for point in bpin.getAccessPoints()]
            terms.append((f"PIN/{bterm.getName()}", shapes, points))
        for layer, x, y, kind in places:
            for name, shapes, target in terms:
                if not any(shape[0] == layer and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]
                           for shape in shapes):
                    continue
                total += 1
                points = own_points(target) if isinstance(target, odb.dbITerm) else target
                if (x, y) in points:
                    continue
                off += 1
                empty = stranded(x, y, points, xlines, ylines)
                if empty:
                    found.setdefault(net.getName(), []).append((name, layer, x, y, kind, len(points), empty))
    if not total:
        fail("no kept wire meets a pin")

    for name in sorted(found):
        for pin, layer, x, y, kind, count, empty in found[name]:
            x1, y1, x2, y2 = empty[0]
            print(f"stray_access: {name} {pin} {layer} ({x / 1000:.3f}, {y / 1000:.3f}) {kind}, "
                  f"{count} points, none in gcell ({x1 / 1000:.3f}, {y1 / 1000:.3f}) - ({x2 / 1000:.3f}, {y2 / 1000:.3f})")
    with open(out + ".tmp", "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(found)))
    os.replace(out + ".tmp", out)
    print(f"stray_access: {len(found)} of {kept} kept nets can stop the router: {total} contacts with a pin, "
          f"{off} off their class's access points, {sum(len(places) for places in found.values())} "
          f"with none in a gcell around them ({checked_prefs} preferred access points checked)")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        fail("usage: stray_access.py IN.odb OUT.txt [ROUTED.txt]")
    main(*sys.argv[1:])
