"""Routing of the row partition's late ECO, with the wires beyond its region held

    openroad -python -exit flow/eco/route_row.py SOURCE.odb SOURCE.def NETS.txt OUT.odb DRC.rpt

The scratch-copy method of flow/eco/route_nets.py (whose helpers this
script uses, and which the top's routing ECO keeps unchanged), with two
differences found on the late ECO's trials (run record "Late ECO: routing
of the row partition's changed nets"):

- Pins of macros (the SRAMs) are left out of the checks for pins without
  access points and for kept wires that meet a pin off its access points.
  odb keeps no access point on a macro's pin, in the scratch copy and in
  the frozen database alike (all 343 signal pins of the row's three SRAMs),
  though the frozen router routed every one of them clean; so those checks
  routed every SRAM net in the region again for nothing (199 of trial
  eco-j's changed nets in the first round and 36 more in its marker round).
- ECO_OVER_CELLS=keep keeps the nets whose wires pass over a new cell as
  routed wires, which the router may move where they block a new cell,
  rather than routing all of them again (1,323 nets in trial eco-j).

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

def is_macro(iterm):
    return iterm.getInst().getMaster().isBlock()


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
    if not touched:
        sys.exit("route_row: no net to route")

    # Nets whose wires pass over a new cell on M1 to M3 are routed again
    # unless ECO_OVER_CELLS is keep (see route_nets.py)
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
    for name in blocked:
        odb.dbWire.destroy(block.findNet(name).getWire())
    neighbours = sorted(set(neighbours) - set(blocked))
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
        print(f"route_row: {violations} routing violations left to the marker rounds, see {drc_report}")


if __name__ == "__main__":
    main(*sys.argv[1:6])
