Late ECO: routing of the row partition's changed nets
======================================================

The late ECO's edit step (``make gcd_row_eco-patch``, then the first two
steps of ``make gcd_row_eco-route``) is unchanged from the closure record.
On the frozen routed row it adds 1,738 cells, removes 1,541 dead list
selector gates and moves no start cell. That leaves 2,603 nets without
wires, all of them beside the candidate-list SRAM (the new cells lie
between x = 84.9 and 114.3 um and y = 3.5 and 56.2 um, east of the SRAM).
The edit step's own report reads::

   frozen: setup 12.0 ps, hold 7.3 ps
   cells added 1738, removed 1541, start cells moved 0, nets to route 2603

This record covers the routing step that follows (``flow/eco/route_nets.py``).
It has not converged in any trial, so the ECO database, its views and its
sign-off have not been built.

Cause
-----

The routing step routes the touched nets in a scratch copy read from DEF
and copies their wires back. Until now it held every other net as special
wires, which the router keeps and routes around, and it routed again the
1,306 nets whose wires cross a new cell on M1 to M3 (3,909 nets in all).
Held wires cannot move, so the router worked around them for pass after
pass. At 8 threads the passes read (the router's count after each pass)::

   7544, 2158, 2160, 1285, 1169, 1090, 970, 878, 875, 766, 551

and the run was stopped in its twelfth pass, about 65 minutes in. The
router also skips some rules between a routed wire and a special wire, which
is how the top's routing ECO came out with 7 M3 corner-spacing markers
(DRC rule M3.S.6) that the router never reported. A held-wire result can
therefore carry markers that only the sign-off DRC finds.

The opposite extreme, detailed routing on the edited database itself with
every wire kept as a routed wire, works now that extraction no longer
rewrites the database (closure record). The router checks every rule there
and may move any wire. It read 5,512 and then 1,727 markers, but each pass
took 13 minutes at 6 threads, since every pass visits the whole die, and it
stopped in the third pass::

   [ERROR DRT-1231] Pin g_lane\[2\].u_lane/syndrome_lrb_w\[6\]$_DFF_P_/D does not have access point

That pin's net (``issue_lrb_weight[6]``) crosses new cells. Its wire was
kept, and once the router tore it up it found no access point left on the
pin beside the new cells.

Fix tried
---------

The routing step now keeps the nets near the change as routed wires and
holds only those beyond it. The region is the new cells and the guides of
every net that is routed again, 1 um wider. Nets that cross a new cell on
M1 to M3 are routed again as before. Guides come from the edited database,
since DEF carries none. Only nets whose wires changed are copied back
(non-default rules included). Nets on a pin that has no access point after
the router's pin access are routed again up front, and a run that still
stops on DRT-1231 starts again with that pin's net routed again too, three
times at most. ``THREADS_ECO`` is 6.

==============================  ======  ======  ======  ======  ==================  ========
trial                           routed  kept    held    passes  markers after each  min/pass
==============================  ======  ======  ======  ======  ==================  ========
all other wires held            3,909   0       43,312  11      7,544 ... 551       3 to 8
in the database                 2,603   44,618  0       2       5,512, 1,727        13
region of the touched nets      2,603   22,195  22,423  2       6,078, 2,105        9 to 11
and nets over new cells         3,909   30,283  13,029  2       7,296, 2,045        13 to 14
and pins without access points  4,108   30,084  13,029  2       7,562, 1,915        13 to 15
and net6263 (restart)           4,109   30,083  13,029  2       7,562, 1,947        13 to 16
and nets beside new cells       5,852   30,041  11,329  2       7,040, 1,665        14 to 17
pin contacts off access points  4,111   29,880  13,231  46      7,290 ... 5         0 to 19
==============================  ======  ======  ======  ======  ==================  ========

Every trial with kept routed wires stopped in its third pass on DRT-1231.
The fourth and fifth stopped on ``g_lane[2].u_lane/out_label[3]$_DFF_P_/SI``, a
scan link (``net6263``) west of the new cells whose wire was kept and
whose pin still had an access point after pin access, so the restart on
DRT-1231 was added. The last trial started as that restart does, with
``net6263`` routed again. Its third pass reached 1,638 markers at 90% and
then stopped on a third pin::

   [ERROR DRT-1231] Pin u_ctrl/u_record/g_key\[5\].key1_q\[5\]$_DFF_P_/SE does not have access point

That is a scan enable pin. The restart with its net had begun when the
trial was stopped. The first trial ran at 8 threads and the others at 6,
the later ones partly beside other routing runs on the same machine.

Two marker classes hardly fell in the trials with kept wires: Metal
Spacing on M1 (232 and 221 in the database, 149 and 134 in the fifth trial)
and end-of-line keep-out on M2 (1,224 and then 603 in the fifth trial). The
held-wire trial had 10 to 12 M1 markers. None of these runs ended, so the
router wrote no marker report to show where they lie. Note that the
router's own check (``drt::check_drc``) on the frozen database, which
routed with no marker and passes sign-off, reports 74 markers in the ECO's
region (50 of them end-of-line keep-out), so part of these classes may
come from reading back finished wires rather than from the ECO.

Nets beside the new cells
-------------------------

The seventh trial (eco-g) tested the reading that the new cells take the
pin access of the cells beside them. The routing step now also routes
again every net on a pin of a standard cell within 1 um of a new cell. The
edit step has read the flow's cell list since the top's routing ECO, and
now adds 1,739 cells and leaves 2,578 nets without wires. The step's lines
read::

   cells added 1739, removed 1541, start cells moved 0, nets to route 2578
   route_nets: 1753 nets on pins of 3050 cells within 1 um of a new cell routed again (82 of them clock nets)
   route_nets: 5654 nets to route (1323 of them over new cells, 1753 beside them), 30239 routed nets in their region, 11329 nets held as special wires
   route_nets: 198 routed nets on pins without access points routed again

That makes 5,852 nets to route before any kept neighbour that the router
moves is counted, so this method cannot meet the ECO's own target of at
most 5,000 rerouted nets (``nets_rerouted``). The trial ran at 6 threads
beside other routing runs (a load of about 21 on 15 cores). Reading the
DEF and pin access took about 8 minutes, the first pass 14 and the second
17. After the second pass the router read::

   [INFO DRT-0199]   Number of violations = 1665.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
   CutSpcTbl            0      0      0      0     18      0     19      0      3
   EOL                  0     63      0     33      0     18      0      3      0
   Metal Spacing      126    198      0    119      0     28      0      6      0
   Recheck              2     64      0     42      0      5      0      0      0
   Short                0     77      3     37      0     31      0      3      0
   eolKeepOut           0    546      0    112      0     97      0     12      0

That is the lowest count after two passes of any trial with kept wires,
but M1 Metal Spacing and M2 end-of-line keep-out stayed about where they
were. The third pass reached 1,490 markers at 60% and then stopped on the
pin that had stopped the fourth and fifth trials::

   [ERROR DRT-1231] Pin g_lane\[2\].u_lane/out_label\[3\]$_DFF_P_/SI does not have access point

The restart with ``net6263`` routed again had begun when the trial was
stopped, 47 minutes into the routing step. Measured on the edited
database, that scan flop lies 7.4 um from the nearest new cell, and the
scan enable pin that stopped the sixth trial
(``u_ctrl/u_record/g_key[5].key1_q[5]$_DFF_P_/SE``, net4028) lies 33 um
north of the new cells. Only the first pin (the D input of
``syndrome_lrb_w[6]``) sits beside a new cell, and its net is now routed
again. So the neighbours' pin access is not the main cause. A kept wire's
pin can lose its access point wherever the router tears that wire up, and
the check after pin access does not find such pins in advance. Routing
the whole region from guides, or finding why the router drops these
pins' access points, is still to be tried.

The release of the neighbours' nets was taken back out of
``flow/eco/route_nets.py`` after this trial, since it did not stop the
DRT-1231 halts and it routes more nets than the ECO's goal allows. The
committed step is that of trial f (nearby wires kept, restart on DRT-1231),
which routed the top's fifth routing ECO to no marker (run record "Top,
fifth layout").

Kept wires that meet a pin off its access points
------------------------------------------------

The eighth trial (eco-h) tested how a pin far from the change can lose its
access point. In a repair pass the router (``FlexDRWorker`` in
``FlexDR_init.cpp``) makes a pin a term of a worker wherever a via or a
segment end of the net's kept wire lies on the pin's shape inside the
worker's box. It then needs one of the pin's access points, from the current
pin access of the instance's class, inside the same box, and stops with
DRT-1231 when there is none. A kept wire that meets its pin anywhere but on
an access point can therefore stop the router, however far the pin is from
the new cells. We expected such contacts where the scratch copy's pin access
differs from the frozen run's.

The routing step now finds, after pin access, where each kept wire meets
its instance pins (via centres, and segment ends, on a pin shape of the same
layer), and routes again every net with such a place off every access point
of the pin. The Python binding of odb returns an instance pin's preferred
access points only. The others of its class come back as opaque pointers
(``getAccessPoints``, ``getPinAccess``), so the step reads them from the
block's list. In a scratch copy, the points of one master pin come in one
run of ids, class after class, and the preferred points of each class's
instances mark its part of the run. A contact on a point between a class's
first and last preferred point counts as on, one on no point up to the
neighbouring classes' preferred points as off, and the rest as unsure,
which keeps its wire. The restart on DRT-1231 stays as a fallback, and the
router now writes its marker report after every pass
(``-drc_report_iter_step 1``).

We checked the reading on the frozen database, which holds the frozen run's
10,014 access points. Counted from the instance's lower left corner, 165,772
of its 165,793 contacts lie on an access point of their master pin (61,337
on the pin's preferred one), in R0, MX and MY alike. Counted from the
instance's origin, every contact on a flipped cell misses (83,062 in
all). The 21 that
lie on no access point are all on M2, on the M2 bars of scan flops
(``SDFHx1``), in 20 nets. Among them are the three pins that stopped trials
b to g (``syndrome_lrb_w[6]/D``, ``out_label[3]/SI`` and
``g_key[5].key1_q[5]/SE``). For example, ``issue_lrb_weight[6]`` enters the
D pin's bar from the west and its segment ends at x = 96.900 um, on the bar
and 21 nm short of the access point at 96.921 um, where a short second
segment ends. So these contacts come from the frozen router itself. The
ECO's pin access does not cause them, which is why they lie far from the new
cells. A scratch copy read from the frozen DEF without any edit found the
same 21, and 343 more on the M4 pins of the three SRAMs, where the frozen
run had access points and a pin access on DEF has none.

On the ECO, the step read::

   route_nets: 3901 nets to route (1323 of them over new cells), 30090 routed nets in their region, 13231 nets held as special wires
   route_nets: 201 routed nets on pins without access points routed again
   route_nets: kept wires meet their pins at 111989 places, 44849 on an access point, 9 off every one, 67131 unsure
   route_nets: 9 routed nets meet a pin off its access points, routed again
   route_nets: 4111 nets to route, 29880 routed nets kept in their region

That is 9 more nets and 4,111 in all, under the ECO's goal of 5,000, before
any kept neighbour that the router moves is counted. The trial ran at 6
threads beside the main build (a load of 18 to 24 on 15 cores). Reading the
DEF, pin access and the check took about 19 minutes. For the first time
with kept wires, the router went past its third pass, and no pass stopped
on DRT-1231. Its markers after each pass (numbered as the router numbers
its iterations, from 0) were::

   7290, 1744, 1531, 329, 243, 164, 147, 141, 112, 75, 66, 66, 21, 20, 20, 20,
   5, 8, 8, 3 (passes 19 to 31), 2 (passes 32 to 40), 6, 6, 5, 5, 5

The first passes took 11, 12, 8 and 6 minutes, later ones from a few
seconds to 19 minutes. The trial was stopped in pass 46, 2 hours 21 minutes
into the routing step, since the count had stayed between 2 and 6 for 27
passes. The report after pass 45 reads::

   violation type: Metal Spacing
       srcs: net:VSS net:net8996
       bbox = (92.6850, 18.3430) - (92.7000, 18.3440) on Layer M3
   violation type: Metal Spacing
       srcs: net:u_lrb/_2828_ net:u_lrb/net3272
       bbox = (29.5870, 88.6950) - (29.5880, 88.7040) on Layer M2

and three end-of-line keep-out markers between the same two ``u_lrb``
nets. ``net8996`` is one of the ECO's own nets, and the marker against the
VSS grid has stood since pass 10. The ``u_lrb`` pair sits 56 um west of the
nearest new cell, on the A1 and A2 pins of ``u_lrb/_6999_``, and has stood
since the first pass. In the frozen database the two nets end there in
M2 pieces that overlap by 1 nm in x and stand 18 nm apart in y (x = 29.565
to 29.588 um and 29.587 to 29.605 um), and the frozen row passes sign-off
DRC. The marker may be one of those that the router reports on finished
wires when it reads them back. Not checked: whether either net was held or
kept in the scratch copy, and how its wires differ there from the frozen
ones.

==========================  ==============================  ==============================
item                        eco-g                           eco-h
==========================  ==============================  ==============================
nets to route               5,852                           4,111
nets added by the check     --                              9 (201 without access points)
passes                      2, stopped on DRT-1231          46, stopped by hand
markers                     1,665 after pass 1              2 after passes 32 to 40, 5 at 45
==========================  ==============================  ==============================

Not checked in this trial: which nine nets the check added (the step does
not name them), how many of the 67,131 unsure contacts lie off their class's
points, whether the router's check on the frozen database reports the
``u_lrb`` marker, and everything after the routing step (no routed database
was written, since the step writes it only when the router ends). The
fallback restart did not run.

A marker round (trial eco-i)
----------------------------

Trial eco-h stood at the same 2 markers from its 32nd pass to its 40th and
at 5 to 6 after. Trial eco-i (commit ``30c323d``, ``make
gcd_row_eco-route`` in the main build folder) routes in two rounds: the
first ends after pass 32 (``ECO_END_ITER=32``) and may leave up to 10
markers (``ECO_MARKERS_LEFT=10``); ``flow/eco/rip_markers.tcl`` then
takes the wires off every signal net named in those markers, and
``flow/eco/route_nets.py`` routes those nets again with no new cells, in
a region of their own guides. ``rip_markers.tcl`` was seen to fail on a
marker report that names a net missing from the database and on a marker
that names no signal net, and to name the three nets of eco-h's last
report on its edited database.

The first round repeated eco-h pass for pass, at the same 6 threads
(1,744, 1,531, 329 ... 3 from pass 19, 2 at pass 32), in 2 h 11 min, and
wrote its database::

   route_nets: 4111 nets routed, 482 neighbours moved, 2 violations
   route_nets: 2 routing violations left to the marker round, see .../5_4_eco_drc.rpt
   rip_markers: 2 markers, 3 nets to route again: net8996, u_lrb/_2828_, u_lrb/net3272

The marker round read::

   route_nets: 3 nets to route (0 of them over new cells), 1140 routed nets in their region, 46079 nets held as special wires
   route_nets: 58 routed nets on pins without access points routed again
   route_nets: 61 nets to route, 1082 routed nets kept in their region

and went 626, 348, 331, 190, 157, 128, 109, 100, 85, 85, 84, 84 markers
over twelve passes, at 4 to 7 minutes a pass, and was stopped. In the
twelfth pass's report, 60 of the 84 markers have an ECO net among their
two nets, and the classes are 49 end-of-line keep-out, 16 shorts, 12
metal spacing, 5 end-of-line spacing and 2 cut spacing. Every marker names
two signal nets.

Reading: the marker round's region is small, so nearly all of the first
round's new wires near the three nets are held as special wires, which
the scratch router routes around but does not check end-of-line and
spacing rules against (the top's fifth routing ECO showed the same class
against held wires); and pin access on the new DEF copy again drops the
access points of 58 pins beside the new cells, whose nets then have to be
routed in among held wires. Not checked: which of the 84 markers lie
against a held wire and which between two routed nets.

A marker round over the first round's region (trial eco-j)
----------------------------------------------------------

Trial eco-j (commit ``a09e867``) runs the marker round again on eco-i's
first-round database and marker nets, with the region widened by the
guides of the 4,593 nets that the first round routed or moved
(``ECO_REGION_NETS``), so that the wires around the three nets are kept as
routed nets that the router may move, not held. The first round was not
run again: its inputs and behaviour are unchanged (without
``ECO_REGION_NETS`` the script does what it did in eco-i), so the marker
round was started by hand with the command that ``make
gcd_row_eco-route`` gives for it. It read::

   route_nets: guides of 4593 more nets widen the region
   route_nets: 3 nets to route (0 of them over new cells), 45841 routed nets in their region, 1378 nets held as special wires
   route_nets: 343 routed nets on pins without access points routed again
   route_nets: 17 routed nets meet a pin off its access points, routed again
   route_nets: 363 nets to route, 45481 routed nets kept in their region

and went 2,085, 619, 611, 11, 10, 10, 1, 1, 3, 3, 3, 0 markers in twelve
passes (about 75 minutes at 6 threads) and ended clean::

   route_nets: 363 nets routed, 447 neighbours moved, 0 violations

The ``u_lrb`` pair went in the first passes. The ten markers of passes 4
to 6 were M2 shorts between ``net8996`` (the ECO's buffered net of 18
loads, from ``load_slew8997``) and five ECO nets in the cluster of new
AOI22 cells at x = 91.7 to 94.1 um, y = 17.4 to 18.2 um, and M2 spacing
and end-of-line markers between ``read_data[3]`` and
``u_list_sel/eco_net_1158``; the last one, in passes 7 and 8, was the
M3 spacing marker of ``net8996`` against the VSS grid that stopped eco-h.

The ECO's fill and timing step (``flow/eco/finish.tcl``, by hand with the
command that make gives) then read::

   eco: after the ECO: setup 10.7 ps, hold 3.5 ps

against +12.0 ps and +7.3 ps on the frozen row (the flow's timing on
extracted parasitics). So the late ECO has a routed database with no
router marker. Its stamp was not written: ``make gcd_row_eco-route``
would run both rounds again (the first round's script differs from the
one that ran only in the region option, unused there). Not run on it: the
final stage, its views, sign-off of the ECO row and of the top with it,
flat timing with the ECO rows, the layout picture of the changed region
and the release.

First sign-off of the ECO row (trial eco-j)
-------------------------------------------

The route stage's stamp was written by hand for eco-j's database (the
results are what ``make gcd_row_eco-route`` gives: its first round's script
differs from eco-i's only in the unused region option, and the marker round
and the fill and timing step ran with make's commands). A copy of the build
ran ``make gcd_row_eco-route`` again from the frozen database, to show that
the stage repeats. ``make gcd_row_eco-abstract`` then wrote the ECO row's
GDS, netlist, SPEF and views (one corner a session), and ``signoff run
signoff/gcd_row_eco.toml --record`` (commit ``d2923f6``) read::

   SIGNOFF FAIL gcd_row_eco (not signed off): 25 passed; failed: design,
   routing, drc, goals

- design: ``bench/runs: 14 runs (at most 12)``. The ECO's bench now runs the
  list rule's three sets as the one set ``list_rule`` (run record "Late
  ECO: list selector function", section "One set for the sign-off bench").
- routing: 9 corner-spacing markers, 2 on M2 and 7 on M3, all between
  y = 100 and 116 um, between nets that the marker round moved and nets
  that it did not (for example ``net4833``, moved, and ``_143_``, kept).
- drc: one M3.S.6 corner-to-corner marker at (66.38, 110.06) um, the place
  of one of the routing markers.
- goals: ``nets_rerouted: 6241 (at most 5000)``.

Passed, among the rest: frozen (outline, pins, pin order and placement, with
the 1,541 removed gates listed, no start cell moved), slack (setup
+10.7 ps, hold +3.5 ps), equivalence with the patched RTL, LVS, gate-level
runs, bench, coverage, mutants, IR and power (19.9 mW).

Markers that the router did not count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's check (``drt::check_drc``) over the whole ECO database, in
20 um bands (``flow/eco/check_markers.tcl``; one check over the whole die
took more than 20 GB and was stopped by the kernel), gives 625 markers, and
the frozen database 556, in rules that stock blocks break too and that
sign-off does not judge. ``flow/eco/new_markers.py`` keeps the 111 markers
that the frozen database lacks: 15 corner spacing (the 9 that sign-off
failed among them), 70 end-of-line keep-out, 10 end-of-line spacing, 13
metal spacing and 3 minimum width, on 56 nets. All 20 of them in the band
y = 0 to 20 um lie at the same places in the router's own scratch database,
where it counted 0 violations after its last pass. ``make eco-markers``
runs both checks and the comparison as one target (about 20 minutes at 3
threads); on eco-j's database it gives the same 625, 556 and 111 markers
and fails (``new_markers: 111 new markers, more than 0``), and it is a
release item. So the router does not
count markers against the wires that the scratch copy holds as special
wires, and the stage's clean count did not mean a clean layout.

Size of the change
~~~~~~~~~~~~~~~~~~

The DEFs of the frozen and the ECO databases differ in 2,966 of the kept
nets' wires (sorted segments and vias compared), besides the 1,739 new and
the 1,541 removed nets. 733 of the 2,966 changed their connections (the
cones' boundary); 800 more were routed again in the first round (pins
without access points and the like), 354 in the marker round, and 1,482 are
in neither list: neighbours that the router moved inside its region (929
by its own count) and others. Without the moved and re-accessed nets the
figure would be about 4,050, under the goal of 5,000.

The patch itself is large because synthesis maps the patched compare and
saturation anew: a matching of the patched module's nets to the frozen
module's by function (65,536 random patterns at the module's inputs,
registers and submodule outputs, through Liberty functions), tried on the
two netlists, needs 1,517 new cells against the structural match's 1,698,
and finds 214 changed registers against 216. So a functional match would
take about 180 cells off the patch and does not reach the goal alone; the
routing's moved neighbours are the larger part.

A marker round on the new markers (trial eco-k)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco/rip_markers.tcl`` took the wires off the 56 nets of the 111 new
markers of eco-j's database (it first stopped on ``g_lane[1]...``, since it
looked the names up without their escapes; it now tries both), and
``flow/eco/route_nets.py`` routed them again by hand in a scratch copy with
their own guides as the region: 289 nets to route (228 of them on pins that
had lost their access points), 18,127 kept nets in the region and 28,806
held. The router stood at 3,783 markers after its first pass and 3,324 in
its second, about 20 minutes a pass at 6 threads, and was then stopped by
the kernel for memory (15 GB) while the top's sign-off ran beside it. It
left no result. In this form a marker round does not converge: the region
of a few nets' guides holds most wires around them, as in eco-i.

The top with the ECO rows
~~~~~~~~~~~~~~~~~~~~~~~~~

``make garonne_gcd_eco-final`` first stopped in its GDS merge on
``results/asap7//base/6_final.gds``: the row's variant was given to the
flow as a ``PARTITION_RESULTS`` with ``$(1)`` on make's command line, which
reached the flow's inner make already expanded. The stage now reads the
top's configuration through ``flow/eco/garonne_gcd_eco.mk``, which defines
``PARTITION_RESULTS`` after it. Before it, the top's routing ECO ran again
under make (its stamp had changed with ``route_nets.py``) and wrote a
``5_route.odb`` and ``5_route.sdc`` byte for byte the same as those that
were signed off (md5 compared), in the same two passes (setup 15.1 ps,
hold -2.4 ps; then 18.1 ps and 10.2 ps).

``signoff run signoff/garonne_gcd_eco.toml --record``::

   SIGNOFF FAIL garonne_gcd_eco (not signed off): 27 passed; failed: drc, levels

drc fails on 2 M2.S.6 and 4 M3.S.6 corner-to-corner markers, at
y = 232 to 238 um and 445 um, that is in the ECO rows at the places of the
row's own markers; levels fails since the row's report says FAIL. All
else passes: setup +13.5 ps (func, SS), hold +10.2 ps (FF), port skew
51.3 ps, clock slew 29.5 ps, IR 0.92%, routing, LVS, equivalence, bench,
gate-level runs, coverage and mutants: the same figures as the frozen
top's.

The ECO row's sign-off ran again with the twelve-run bench
(``build/signoff-full/gcd_row_eco``)::

   SIGNOFF FAIL gcd_row_eco (not signed off): 26 passed; failed: routing, drc, goals

Flat timing with the ECO row in all four places (``make flat-timing-eco``,
on those two runs and the outer partition's): func setup +10.7 ps and hold
+20.0 ps at SS, setup +265.6 ps and hold +3.5 ps at FF; shift setup
+847.6 ps and hold +18.4 ps at SS, hold +9.2 ps at FF. Scan shift passes on
the ECO row's final netlist (6,533 flops on its chain) and on the top's with
it (31,418 flops on chains); SLVT is 0.62% of the ECO row's cells.

A copy of the build (a clone at commit ``d2923f6``) ran ``make
gcd_row_eco-route`` from the frozen database, with the stage's stamp
absent: its first round gave a database byte for byte the same as eco-i's
(``5_4_eco_routed1.odb``, md5 compared; 4,111 nets routed, 482 neighbours
moved, 2 violations), its marker round went through eco-j's marker counts
(2,085, 619, 611, ... 3, 0) to the same ``5_4_eco_routed.odb``, and its fill
and timing step read setup +10.7 ps and hold +3.5 ps and wrote the same
``5_route.odb`` (md5 compared). So the stamp that was written by hand for
eco-j's database stands for what make gives, in about 3 h 45 min at 6
threads.

.. image:: img/gcd_row_eco_change.png
   :width: 400
   :alt: the ECO's change on the row partition

The change on the row (``make eco-picture``): new cells red, the removed
cells' frozen places in blue outline, kept cells grey, SRAMs orange. The
new cells lie beside the candidate SRAM (south edge), where the removed
ones were; the markers that sign-off failed lie near the north edge, where
the marker round moved wires.

Results
-------

=====================  =============================  ==================================
item                   frozen                         after the ECO
=====================  =============================  ==================================
cells added            --                             1,739
cells removed          --                             1,541
start cells moved      --                             0
nets routed again      --                             4,593 in the first round (eco-i: 4,111 routed, 482 kept nets moved), and 810 in the marker round (eco-j: 363 routed, 447 kept nets moved; some of them also in the first round)
setup (flow)           +12.0 ps                       +10.7 ps (eco-j)
hold (flow)            +7.3 ps                        +3.5 ps (eco-j)
router markers         0                              2 after the first round; marker round stopped at 84 (eco-i); 0 after the marker round of eco-j
new markers (own)      --                             111 (eco-j, router's check over the whole row against the frozen row)
nets_rerouted          --                             6,241 (sign-off; goal 5,000)
sign-off, row          SIGNOFF PASS                   SIGNOFF FAIL: routing, drc, goals
sign-off, top          SIGNOFF PASS                   SIGNOFF FAIL: drc, levels
=====================  =============================  ==================================

The [frozen] placement check passes with the refilled cells (sign-off
notes that its except list allows 1,541 changes, the removed gates).

The clock tree with the ECO rows (``make clock-tree-eco``,
``runs/clock-tree``): at SS the rows' registers' mean arrival is 1.5 ps
later than with the frozen rows, and their skew 81.8 ps against 82.2 ps.
The first ``make flat-timing-eco`` stopped in its shift run at FF with no
message in the log (make's status 2); the cause was not found. The same
command by hand, and then ``make flat-timing-eco`` again, passed all four
runs with the figures above (``runs/flat/eco-j``).

Not run: the top's hand-off views with the ECO rows; the release (``make signoff``), which takes longer than a
session since the ECO's routing alone takes about 3.5 hours at 6 threads.
Open: the new markers and the goal ``nets_rerouted``. A way that the
figures above point to, not tried: a routing round that the router's own
check over the whole row closes (not its count in the scratch copy), with
the nets of each new marker and of the wires it touches routed, not held.
