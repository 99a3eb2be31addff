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

Results
-------

=====================  =============================  ==================================
item                   frozen                         after the ECO
=====================  =============================  ==================================
cells added            --                             1,739
cells removed          --                             1,541
start cells moved      --                             0
nets routed again      --                             5,852 to route (eco-g), not done
setup (flow)           +12.0 ps                       not measured
hold (flow)            +7.3 ps                        not measured
router markers         0                              1,665 after two passes (eco-g)
=====================  =============================  ==================================

Not run: a routing trial that ends, the ECO's fill and timing step, its
final stage, GDS and views (``gcd_row_eco-final``,
``gcd_row_eco-abstract``), sign-off of the ECO row
(``signoff/gcd_row_eco.toml``, whose [frozen] table now lists the removed
gates), the figure ``nets_rerouted``, the layout picture of the changed
region, and everything that rests on the ECO row. Whether the refilled
cells count under [frozen] placement is still to be read from the first
sign-off run.
