Late ECO: marker rounds in the routed database
================================================

This record follows "Late ECO: routing of the row partition's changed
nets" (trial eco-j, whose row database failed sign-off's routing and DRC
checks on 9 corner-spacing markers and its goal ``nets_rerouted``). It
covers why the scratch copy's routing left those markers, a marker round
that repairs them in the routed database itself, and a first round that
routes fewer kept nets again. Threads were pinned at 6 for every routing
run. Runs ran side by side on the 15 cores; one was stopped by the kernel
for memory (below).

What the router sees in a scratch copy
--------------------------------------

The routing step reads a scratch copy from DEF and holds the nets beyond
its region as special wires. Trial eco-l tried a marker round in the same
kind of copy (the region: the 111 new markers of ``make eco-markers``, 3 um
wider, 8,775 nets with a wire there kept as routed wires and 38,444
held). The router counted 1,708 markers after its first pass, before it
had taken up any wire. Read against the scratch database, 1,673 of the
1,693 markers of that report lie between a routed and a held wire (1,279
end-of-line keep-out, 190 end-of-line spacing, 204 metal spacing), and
none of them is among the markers of the router's check over the whole
row. The router then repaired them from its fourth pass, moved 659 kept
nets, and stood at 40 markers after 25 passes. The whole-row check then
found 266 new markers instead of 111, 158 of them corner spacing; 151 of
those lie between a net that the round routed and a net that it held. The
trial was stopped after its first round, and the method was dropped.

So the held wires are the cause of both faults: the router applies
end-of-line rules against a held wire where a routed one gives no marker,
and moves wires to clear them, and it does not apply the corner-spacing
rule against a held wire at all. Sign-off's 9 markers in trial eco-j are of
the second kind: of the four whose nets the scratch databases name, each
lies between a net that the marker round routed and a net that it held
(``net4833`` and ``_143_``, ``clknet_leaf_14_clk_regs`` and ``net5026``,
``net4041`` and ``net8087``, ``net4939`` and ``net4981``).

The router on the routed database itself, with every wire kept (a test on
trial eco-j's database, stopped in its second pass), counted 300 markers
after its first pass: metal spacing on M1 (110) and M2 (189) and one on M3,
and no corner spacing. Its first three passes take up no kept wire, so
they change nothing there.

SRAM pins and access points
---------------------------

The routing step routed again every kept net on a pin without access
points, since such a pin stopped the router (DRT-1231). odb keeps no
access point on a macro's pin: none of the 343 signal pins of the row's
three SRAMs has one, in the frozen database as in the scratch copies,
although the frozen router routed them all clean. So the check routed
every SRAM net in the region again: 199 of trial eco-j's changed nets in
its first round and 36 more in its marker round. ``flow/eco/route_row.py``
leaves macro pins out of both access point checks.

The own check in bands
----------------------

``flow/eco/check_markers.tcl`` runs the router's check in bands of 20 um,
and the check reports markers on a single net at its own tiles' edges: 502
of the frozen row's 556 markers name one net, many of them in columns at
the same x (x = 99.72 and 103.752 um, for example). Such a marker in the
ECO's database is new whenever a wire near a tile's edge moved.
``flow/eco/new_markers.py --pairs`` keeps only markers between two nets.
On trial eco-j's database it gives 15 new markers, all corner spacing (2
on M2, 10 on M3, 3 on M4); the 9 that sign-off failed are among them.
The script was seen to fail on a report with a marker that the frozen
report lacks (exit status 1 and the marker listed), as before.

Marker rounds in the database (trial eco-n)
-------------------------------------------

``flow/eco/clean_rounds.sh`` runs the check over the whole row and, for
each new marker between two nets, takes the wires off the nets that the
ECO routed or moved; ``flow/eco/clean_db.tcl`` routes them again in the
routed database itself, with no net held, in the router's first three
passes only (they route nets without wires and take up no kept wire). A
marker between two nets that the ECO left alone stops the script. The
check decides after each round.

On trial eco-j's database (``5_4_eco_routed.odb``):

- round 1: 15 new markers, 18 nets routed again; the router's count went
  448, 310, 300 over its three passes, that is back to the 300 of the
  database before the round (about 12 minutes a pass at 6 threads);
- round 2: 1 new marker (corner spacing on M4 between ``net356``, which
  round 1 routed, and ``magnitude_low[121]``, at y = 23.93 um, the same y
  as two of trial eco-j's three M4 corner markers, none of which sign-off
  reported), 1 net routed again, and the router's count went 322, 300,
  300;
- round 3's check found the same marker at the same place: the router had
  routed ``net356`` the same way again. The round was stopped.

The router's check on a box of its own around that marker (12, 5 and
2.5 um wide, all holding both shapes) reported it in the 12 um box and
not in the two smaller ones, so it is one of the check's false markers at
its tiles' edges. ``flow/eco/confirm_markers.tcl`` now checks every new
two-net marker again in a box of 5 um around it, and only those that it
finds again stand. On trial eco-j's database 9 of the 15 stand, at the
places of the 9 that sign-off failed (within 10 nm), and the 6 others
lie on the check's tile edges (x = 99.738 and 103.734 um, y = 23.928 and
19.944 um). That is the bad input on which the check was seen to fail.
``clean_rounds.sh`` and ``make eco-markers`` end on the markers that
stand.

Round 2's database (trial eco-n) then went through the fill and timing
step, the final stage and the views, with make's commands by hand, in
the main build folder (trial eco-j's files were kept aside). The flow's
timing read setup +10.6 ps and hold +3.5 ps, against +10.7 and +3.5 ps
for eco-j. ``signoff run signoff/gcd_row_eco.toml --record``::

   SIGNOFF FAIL gcd_row_eco (not signed off): 28 passed; failed: goals

Routing passes with no marker (``router_violations`` 0) and DRC with none;
setup +10.6 ps, hold +3.5 ps, the frozen outline, pins, pin order and
placement, equivalence, LVS and the rest pass. The goal
``nets_rerouted`` reads 6,259 (at most 5,000): eco-j's 6,241 and the 19
nets of the two rounds, some of them changed already.

The ECO row's views (one corner a session) and the top's final stage with
them followed, by make's commands, and ``signoff run
signoff/garonne_gcd_eco.toml --record``::

   SIGNOFF FAIL garonne_gcd_eco (not signed off): 28 passed; failed: levels

levels fails only because the row's report says FAIL. DRC and routing pass
with no marker (the row's markers were all that the top's DRC failed in
trial eco-j), and the rest with the frozen top's figures: setup +13.5 ps,
hold +10.2 ps, port skew 51.3 ps, clock slew 29.5 ps, IR 0.92%.

Flat timing with trial eco-n's rows in all four places (``make
flat-timing-eco`` on those two sign-off runs and the outer partition's,
``runs/flat/eco-n``) is met in both modes: func setup +10.6 ps and hold
+20.0 ps at SS, setup +265.6 ps and hold +3.5 ps at FF; shift setup
+847.6 ps and hold +18.4 ps at SS, hold +9.2 ps at FF. Scan shift passes on
the ECO row's final netlist (6,533 flops on its chain) and on the top's with
it (31,418 flops on chains), and SLVT is 0.62% of the row's cells (292 of
47,236). Not run on trial eco-n: the picture of the change (its cells and
their places are eco-j's, and 19 nets were routed again), ``make
eco-markers`` as a target (its check is the one that ended the rounds), and
the release.

First round without the needless reroutes (trial eco-m)
-------------------------------------------------------

Trial eco-m (branch commits ``a34ca07`` to ``470ad6a``, in a clone with a
build of its own) runs the ECO's route stage with
``flow/eco/route_row.py`` as its first round: the SRAMs' pins left out of
the access point checks, and the nets over the new cells kept as routed
wires (``ECO_OVER_CELLS=keep``). Its first round then read::

   route_row: 2578 nets to route (0 of them over new cells), 21519 routed nets in the region, 23125 nets held as special wires
   route_row: 0 routed nets on standard cell pins without access points
   route_row: kept wires meet standard cell pins at 84859 places, 33780 on an access point, 10 off every one, 51069 unsure; 10 nets meet one off its points
   route_row: 2588 nets to route, 21509 routed nets kept in the region

against 4,111 nets to route in trial eco-j's first round. The router's
count went::

   5908, 2005, 1708, 456, 254, 159, 134, 129, 106, 63, 32, 28, 28, 23, 23,
   23, 21, 21, 21, 21, 21

over passes 0 to 20. The first run was stopped by the kernel for memory
in its 20th pass (the router held 23 GB, against 15 GB in trial eco-j,
while a 15 GB test ran beside it); it ran again, the same pass for pass,
ending after its 21st pass (``ECO_END_ITER=20``, since the count had stood
at 21 from pass 16), in 1 h 27 min::

   route_row: 2588 nets routed, 998 kept nets moved, 21 violations

A comparison of the DEFs of the frozen database and this first round's
(nets whose connections or sorted wire segments and vias differ, names
read without escapes; the same comparison gives 6,265 on trial eco-j's
database, where sign-off counted 6,241) reads 1,739 new, 1,541 removed,
733 kept nets with new connections and 1,113 kept nets with new wires:
5,126 in all, against 2,252 kept nets with new wires in eco-j. So about
1,140 fewer nets change, and the figure is still over the goal by about
100.

The check over the whole row found 117 new markers between two nets in
the first round's database (101 of them corner spacing), 91 of which the
check of a box of their own found again; the first marker round routes the
76 nets of the ECO among them again. It ran by hand with the stage's
command (the make run that started trial eco-m had been stopped with its
first round). Its router stood at 1,521 and 516 markers after its first two
passes, and stopped in the third on::

   [ERROR DRT-1231] Pin u_ctrl/u_record/g_key\[13\].key1_q\[0\]$_DFF_P_/SE does not have access point

a scan enable pin of the kept net ``net4036`` (35 pins), which the round
had not routed again: the router takes a kept net into a pass where its
wire meets a pin, and stops when none of the pin's access points lies
there (run record "Late ECO: routing of the row partition's changed
nets", section on kept wires that meet a pin off its access points).
``clean_db.tcl`` now writes such a pin's net to a list and ends with status
3, and ``clean_rounds.sh`` runs the round again with that net among those
routed again, three times at most. The round ran again with ``net4036``
(77 nets) and stopped in its second pass (1,564 markers after the first)
on ``g_lane[2].u_lane/out_label[3]$_DFF_P_/SI``, the scan input that had
stopped trials eco-d, eco-e and eco-g, and ran a third time with its net too.
That run stood at 1,564 and 516 markers after its first two passes and
stopped in the third on ``u_ctrl/u_record/g_key[5].key1_q[5]$_DFF_P_/SE``
(the scan enable pin that had stopped trial eco-f), and ran a fourth time,
the last that the script allows, with that pin's net too. Each run takes
about 30 minutes before the stop. The three pins are scan pins of SDFH
flops whose kept wires the frozen router left off their access points,
on the M2 bars where 21 such contacts were counted in the frozen
database; routing all those nets again up front, before the first run,
would avoid the stops.

The fourth run ended its three passes at 1,574, 516 and 531 markers in
the router's count (against the 300 of the database before the round:
three passes that take up no kept wire do not clear the 80 nets' own
markers). The rounds then went on (the script again, by hand, from the
first marker round's result and with its nets added to the changed list)::

   round 2: 73 new two-net markers, 49 stand, 20 nets routed again; router 860, 480, 481
   round 3: 47 new two-net markers, 23 stand, 12 nets routed again (going on at the end of the session)

So the standing markers halve from round to round (91, 49, 23) but the
rounds do not end clean within the script's three, and each takes about
40 minutes with its check. Trial eco-m has no row database and no sign-off;
the figures above (first round, DEF comparison) are all that it gave. The
route stage as committed (``make gcd_row_eco-route``) is its procedure and
would stop in its marker rounds in the same way.

Results
-------

=========================  ============================  ====================================  ==============================  ===============================================
item                       eco-j                         eco-l                                 eco-n                           eco-m
=========================  ============================  ====================================  ==============================  ===============================================
first round                eco-i's                       eco-j's                               eco-j's                         own: 2,588 nets routed, 998 kept nets moved
marker rounds              scratch copy, widened region  scratch copy, the new markers' boxes  in the database: 18 and 1 nets  in the database: 80, 20 and 12 nets (not ended)
new markers (own check)    9 stand                       266 new                               0 stand                         91, 49, 23 stand after rounds 0 to 2
router markers (sign-off)  9                             --                                    0                               --
DRC markers (sign-off)     1                             --                                    0                               --
nets_rerouted              6,241                         --                                    6,259                           about 5,126 (DEF comparison, first round)
setup / hold (flow)        +10.7 / +3.5 ps               --                                    +10.6 / +3.5 ps                 --
sign-off, row              FAIL: routing, drc, goals     --                                    FAIL: goals                     not run
sign-off, top              FAIL: drc, levels             --                                    FAIL: levels                    not run
=========================  ============================  ====================================  ==============================  ===============================================

Open: the goal ``nets_rerouted`` (two attempts: eco-j's routing and
eco-m's first round); the third planned is a functional match of the
cone patch's nets, whose prototype needs 1,517 new cells against 1,698.
Open too: marker rounds that end clean after a first round with many new
markers (eco-m); next to try are routing the nets whose kept wires meet a
pin off its access points up front, and more passes in each round.

The third attempt, a functional match of the cone patch with longer marker
rounds (trial eco-o), follows in the run record "Late ECO: a functional
match of the cone patch (trial eco-o)".
