"""Routing of the row partition's late ECO, with the wires beyond its region held

    openroad -python -exit flow/eco/route_row.py SOURCE.odb SOURCE.def NETS.txt OUT.odb DRC.rpt

The scratch-copy method of flow/eco/route_nets.py (whose helpers this
script uses, and which the top's routing ECO keeps unchanged), with three
differences found on the late ECO's trials (run record "Late ECO: routing
of the row partition's changed nets"):

- Pins of macros (the SRAMs) are left out of the checks for pins without
  access points and for kept wires that meet a pin off its access points.
  odb keeps no access point on a macro's pin, in the scratch copy and in
  the frozen database alike (all 343 signal pins of the row's three SRAMs),
  though the frozen router routed every one of them clean; so those checks
  routed every SRAM net in the region again for nothing (199 of the
  trial's changed nets in the first round and 36 more in its marker round).
- ECO_OVER_CELLS=keep keeps the nets whose wires pass over a new cell as
  routed wires, which the router may move where they block a new cell,
  rather than routing all of them again (1,323 nets in the trial).
- ECO_MARKER_REPORT names a marker report (flow/eco/new_markers.py's, in
  the router's format): the region is then the markers' boxes,
  ECO_MARKER_MARGIN_UM (3 unless set) wider, NETS may be empty, and no kept
  wire is taken off unless the router needs it gone. Every wire with a
  shape in the region stays a routed wire, so that the router checks the
  markers' wires against each other and repairs them where they lie (from
  its fourth pass; its first three route only nets without wires). A net
  in the region whose pin has no access point, or whose wire meets a pin
  off its access points, is held, unless a marker names it, in which case
  it is routed again as in the first round.

The other environment variables are route_nets.py's. OUT_nets.txt names
the nets whose wires changed.
"""
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb  # noqa: E402
import openroad  # noqa: E402
import route_nets as rn  # noqa: E402

MARKER = re.compile(r"srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def is_macro(iterm):
    return iterm.getInst().getMaster().isBlock()


def marker_region(block, path, margin_um):
    """Squares of the markers' boxes, the margin wider, and the nets they name."""
    text = open(path).read()
    units = block.getDbUnitsPerMicron()
    squares = set()
    names = set()
    found = MARKER.findall(text)
    if len(found) != text.count("violation type:"):
        sys.exit(f"route_row: {text.count('violation type:')} markers in {path}, {len(found)} read")
    for sources, x1, y1, x2, y2, _ in found:
        box = odb.Rect(*(int(round(float(value) * units)) for value in (x1, y1, x2, y2)))
        rn.mark(squares, box, int(margin_um * units))
        for name in re.findall(r"net:(\S+)", sources):
            net = block.findNet(name) or block.findNet(name.replace("\\", ""))
            if net is None:
                sys.exit(f"route_row: no net {name} in the marker report")
            if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND"):
                names.add(net.getName())
    return squares, names, len(found)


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
            sys.exit(f"route_row: no net {name}")
    report = os.environ.get("ECO_MARKER_REPORT", "")
    if not touched and not report:
        sys.exit("route_row: no net to route and no marker report")

    marked = set()
    if report:
        squares, marked, count = marker_region(target, report, float(os.environ.get("ECO_MARKER_MARGIN_UM", "3")))
        print(f"route_row: {count} markers on {len(marked)} nets make the region")
        if not count:
            sys.exit(f"route_row: no marker in {report}")
        released = []
    else:
        cells = rn.new_cell_boxes(target, os.environ.get("ECO_NEW_CELLS", ""))
        released = []
        if os.environ.get("ECO_OVER_CELLS", "route") != "keep":
            for net in block.getNets():
                if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
                    continue
                if net.getName() not in touched and net.getWire() is not None \
                        and rn.covers(rn.shapes(net.getWire()), cells):
                    odb.dbWire.destroy(net.getWire())
                    released.append(net.getName())
        touched = sorted(set(touched) | set(released))
        squares = rn.cell_squares(target, os.environ.get("ECO_NEW_CELLS", ""), rn.MARGIN)
        for name in touched:
            for guide in target.findNet(name).getGuides():
                rn.mark(squares, guide.getBox(), rn.MARGIN)

    neighbours = []
    held = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getName() in touched or net.getWire() is None:
            continue
        if rn.inside(rn.shapes(net.getWire()), squares):
            neighbours.append(net.getName())
            continue
        rn.hold(net)
        held += 1
    print(f"route_row: {len(touched)} nets to route ({len(released)} of them over new cells), "
          f"{len(neighbours)} routed nets in the region, {held} nets held as special wires")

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

    # Kept wires on a standard cell's pin without access points, or that
    # meet a pin off its access points, stop the router (DRT-1231) once it
    # takes that net into a repair; see route_nets.py. Macro pins are left
    # out (no access point of theirs is kept in odb).
    design.evalTclString("pin_access")
    blocked = []
    for name in neighbours:
        net = block.findNet(name)
        if any(not is_macro(iterm) and not iterm.getPrefAccessPoints() for iterm in net.getITerms()):
            blocked.append(name)
    classes = rn.access_classes(block) if neighbours else {}
    stray = []
    tally = {"on": 0, "off": 0, "unsure": 0}
    for name in sorted(set(neighbours) - set(blocked)):
        found = [rn.contact_access(contact, classes) for contact in rn.contacts(block.findNet(name))
                 if not is_macro(contact[0])]
        for state in found:
            tally[state] += 1
        if "off" in found:
            stray.append(name)
    print(f"route_row: {len(blocked)} routed nets on standard cell pins without access points")
    print(f"route_row: kept wires meet standard cell pins at {sum(tally.values())} places, {tally['on']} on an access "
          f"point, {tally['off']} off every one, {tally['unsure']} unsure; {len(stray)} nets meet one off its points")
    no_access = out.replace(".odb", "_no_access.txt")
    if os.environ.get("ECO_NO_ACCESS"):
        blocked += [line.strip() for line in open(no_access) if line.strip() in neighbours]
    blocked = sorted(set(blocked) | set(stray))
    if report:
        # A net that no marker names keeps its wire, held
        rerouted = [name for name in blocked if name in marked]
        for name in sorted(set(blocked) - set(rerouted)):
            rn.hold(block.findNet(name))
        blocked = rerouted
        print(f"route_row: {len(rerouted)} of them named by a marker routed again, the others held")
    for name in blocked:
        odb.dbWire.destroy(block.findNet(name).getWire())
    neighbours = sorted(set(neighbours) - set(blocked) - {name for name in neighbours if block.findNet(name).isSpecial()})
    touched = sorted(set(touched) | set(blocked))
    print(f"route_row: {len(touched)} nets to route, {len(neighbours)} routed nets kept in the region")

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
                    sys.exit(f"route_row: no instance of {pin}")
                handle.write(inst.findITerm(term_name).getNet().getName() + "\n")
        print(f"route_row: DRT-1231 on {', '.join(pins)}; starting again")
        sys.stdout.flush()
        os.environ["ECO_NO_ACCESS"] = "1"
        os.environ["ECO_RETRY"] = str(retry + 1)
        openroad_exe = shutil.which("openroad")
        os.execv(openroad_exe, [openroad_exe, "-python", "-no_init", "-no_splash", "-exit"] + sys.argv[:6])
    if message.strip():
        sys.exit(f"route_row: detailed routing stopped: {message.strip()}")
    count_file = drc_report + ".count"
    design.evalTclString(f"set handle [open {count_file} w]; puts $handle [detailed_route_num_drvs]; close $handle")
    count = open(count_file).read().strip()
    if not count.isdigit():
        sys.exit(f"route_row: detailed routing did not run (count '{count}')")
    violations = int(count)

    odb.write_db(design.getDb(), out.replace(".odb", "_scratch.odb"))

    for name in touched:
        net = block.findNet(name)
        if net.getWire() is None:
            if net.getITermCount() + net.getBTermCount() > 1:
                sys.exit(f"route_row: {name} was not routed")
            continue
        rn.copy_wire(net, target.findNet(name), target)
    moved = []
    for name in neighbours:
        net = block.findNet(name)
        if net.getWire() is None:
            sys.exit(f"route_row: {name} lost its wire")
        if rn.geometry(rn.shapes(net.getWire())) != rn.geometry(rn.shapes(target.findNet(name).getWire())):
            rn.copy_wire(net, target.findNet(name), target)
            moved.append(name)
    odb.write_db(target_db, out)
    with open(out.replace(".odb", "_nets.txt"), "w") as handle:
        handle.write("\n".join(touched + moved) + ("\n" if touched + moved else ""))
    print(f"route_row: {len(touched)} nets routed, {len(moved)} kept nets moved, {violations} violations")
    if violations > int(os.environ.get("ECO_MARKERS_LEFT", "0")):
        sys.exit(f"route_row: {violations} routing violations, see {drc_report}")
    if violations:
        print(f"route_row: {violations} routing violations left to the next round, see {drc_report}")


if __name__ == "__main__":
    main(*sys.argv[1:6])
