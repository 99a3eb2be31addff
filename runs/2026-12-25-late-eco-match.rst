Late ECO: a functional match of the cone patch (trial eco-o)
==============================================================

This record follows "Late ECO: marker rounds in the routed database"
(trials eco-l, eco-m and eco-n). It covers the third attempt at the ECO's
own goal on the size of the change (``nets_rerouted`` at most 5,000): a
cone patch that reuses the frozen row's nets by function, proved by a
combinational equivalence check, and trial eco-o, the route stage on that
patch with marker rounds that route both nets of each standing marker.
Threads were pinned at 6 for every routing run and at 3 for the marker
checks, as before.

Functional match
----------------

``flow/eco/cones.py`` copied each changed register's fan-in cone from the
patched synthesized netlist down to the nets whose structure (the cells
that drive them, back to registers and ports) the frozen netlist has, and
that structural match found 680 of them: the patch added 1,698 cells and
its edit step left 1,541 frozen gates dead. Synthesis of the patched RTL
restructures the list selector's comparators, so many of its nets compute
a function that a frozen net computes too, through other gates.

With ``--liberty`` (the flow's LVT Liberty at TT, for the cells'
functions) the script now also simulates both modules on the same 8,192
random patterns at their leaves (ports, register outputs, submodule
outputs), and reuses a frozen net whose values equal a patched net's, or
their complement through a new inverter (``flow/eco/functions.py``).
Equal values on random patterns are no proof, and the ECO's changes (ties
between metrics, a metric of 255) are the rare cases that random
patterns miss. So the script then writes the frozen module with the patch
applied and the patched module as two BLIF models with the same inputs
(ports, register and submodule outputs) and outputs (ports, register and
submodule inputs, clock gate inputs), and ABC's ``cec`` compares them. A
counterexample joins the patterns as one more, the matches are made again,
and the loop ends when ``cec`` proves the two equivalent (or after 100
proofs, which fails the step). On the row's netlists::

   cones: cec of the frozen module with the patch against the patched module: equivalent (after 14 proofs, 13 counterexamples)
   cones: 216 changed registers, 1371 new cells, 559 reused nets, 87 matched by function, 66 by complement

The first proof failed on at least 52 register inputs (``best_label``,
``best_metric`` and others): matches that the random patterns had taken
for equal. The 13 counterexamples removed them all; which cases they hold
(ties, saturated metrics or others) was not read.

Seen to fail: with ``--break-patch`` the script inverts one changed
register's data in the proven patch and proves it again; ``cec`` then
fails on exactly that register input::

   Networks are NOT EQUIVALENT.
   Verification failed for at least 1 outputs:  r_d_3abeats_5b11_5d_3aD
   cones: the patch is not equivalent to the patched module after 15 proofs

(``beats[11]``'s D input; the names are escaped for BLIF). Sign-off's
``equiv`` check still compares the final netlist with the resynthesized
patched RTL; the step's own proof only stops a wrong patch before layout.

The edit step (``flow/eco/row_eco.tcl``, unchanged) then reads::

   eco: patch: 1371 cells added, 216 register inputs rewired
   eco: sweep: 729 dead cells removed
   eco: cells added 1415, removed 729, start cells moved 0, nets to route 2259

against 1,698 cells added, 1,541 removed and 2,578 nets to route with the
structural match (trials eco-j to eco-n).

The sign-off configuration's ``[frozen]`` except list named the 1,541
gates that the old patch removed. It is now generated from the edit step's
report ``5_4_eco_removed.txt`` by ``flow/eco/except_list.py`` (``make
gcd_row_eco-except``), and make checks it against the report before each
sign-off run of the ECO row. The check fails on the old list::

   except_list: 0 removed cells not listed (such as []), 812 listed cells not removed (such as ['u_list_sel/_2526_', ...])

The 729 gates that the new patch removes are all among the old 1,541.

Trial eco-o: first round
------------------------

The route stage now runs in two stamps: ``gcd_row_eco-route1`` (edits,
placement and the first routing round, ``flow/eco/route_row.py`` as in
trial eco-m) and ``gcd_row_eco-route`` (marker rounds, fill and timing).
The check of the frozen row's markers needs only the frozen row and ran
beside the first round (5 minutes). Trial eco-o ran make's targets at
commit ``04fb109`` in a clone with its own build folder (the frozen row's
results and stamps copied in). Its first round read::

   route_row: 2259 nets to route (0 of them over new cells), 18425 routed nets in the region, 27026 nets held as special wires
   route_row: kept wires meet standard cell pins at 74930 places, 30010 on an access point, 10 off every one, 44910 unsure; 10 nets meet one off its points
   route_row: 2269 nets to route, 18415 routed nets kept in the region
   route_row: 2269 nets routed, 1223 kept nets moved, 41 violations

The router's count over its passes was::

   4842, 1949, 1821, 174, 61, 49, 48, 48, 37, 37, 37, 37, 37, 37, 60, 42, 42, 41

in 1 h 01 min (peak 16.3 GB). The comparison of DEFs (the frozen
database's against the first round's; it read 6,265 on trial eco-j where
sign-off counted 6,241) reads 1,415 new nets, 729 removed, 797 kept nets
with new connections and 1,280 kept nets with new wires (71 of them clock
nets): 4,221 in all, against 5,126 after trial eco-m's first round.

Marker rounds: longer rounds
----------------------------

Two tests on trial eco-m's database after its second marker round (23
standing markers), in its clone, while trial eco-o's first round ran:

- Both nets of each standing marker routed again, also the one that the
  ECO had kept (15 nets, 3 of them kept until then), with the router's
  passes 0 to 2 as before: 19 markers stood after the round, 17 of them at
  the same places and between the same nets as before it (end-of-line
  keep-out and spacing on M2 between ``magnitude_high[99]`` and
  ``u_lrb/_0100_``, and between ``_00032_`` and ``_00630_`` of lane 2;
  metal spacing on M3 against VSS and VDD). The router is deterministic,
  and its first three passes only route the nets without wires; every one
  of those markers was in its own report after the round, so it saw them
  and did not repair them in those passes.
- The same 13 nets of the next round routed again with the router's
  passes 0 to 6 (``ECO_CLEAN_END_ITER=6``). Its count went::

     600, 477, 476, 5, 1, 1, 1

  in 49 minutes: passes 3 to 6 repair the router's markers, the 300 or so
  that it counts on the routed row before any change among them. A
  comparison of the DEFs before and after the round reads 298 changed nets
  (the 13, and 285 kept nets that the later passes moved). The own check
  then found 25 new two-net markers, of which 1 stands (metal spacing on
  M3 between VDD and ``u_list_sel/_0111_``), against 19.

So each marker round now runs the router's passes 0 to 6, and the rounds
route both nets of a standing marker again (``flow/eco/clean_rounds.sh``).
The cost is the kept nets that the later passes move, which the first
round's margin under the goal (about 780 nets in trial eco-o) has to carry.

Trial eco-o: marker rounds
--------------------------

``make gcd_row_eco-route`` (commit ``3942912``, the clone) ran the marker
rounds on the first round's database. The check over the whole row found
134 new two-net markers (114 of them corner spacing), of which 109 stand;
the first round routes their 183 nets again (94 of them kept by the ECO
until then) with the router's passes 0 to 6. It stopped four times on
DRT-1231, each time on a scan pin of an SDFH flop whose kept wire the
frozen router had left off its access points, and ran again with that
pin's net:

- ``g_lane[0].u_lane/syndrome_lrb_w[29]`` SE (``net3947``),
- ``u_ctrl/u_record/g_key[13].key1_q[0]`` SE (``net4036``, as in trial eco-m),
- ``g_lane[2].u_lane/out_label[3]`` SI (``net6263``, as in trial eco-m),
- ``u_ctrl/u_record/g_key[5].key1_q[5]`` SE (``net4028``, as in trial eco-m).

The later passes take up kept wires, so the stops came 10 to 30 minutes
into each run. After the third stop the round was started once more by
hand, in a folder of its own, with the fourth net added ahead
(``net4028``, whose pin had stopped trial eco-m's round after the other
two): the set of 187 nets that make's fifth attempt would route, with the
same script, threads and database. It ran without a stop; the router's
count went::

   2194, 595, 546, 3, 0

ending after pass 4 at no marker, in 39 minutes. (An earlier version of
this record gave 2014, 592, 530, 3, 0 here, which no log holds: the
round's log in the main build, the clone's and the release run's read the
figures above.) The check over the whole row then read::

   new_markers: 26 new markers, more than 0
   confirm_markers: 0 of 26 markers stand
   clean_rounds: no new marker after 0 rounds

So the marker rounds ended after one round. Make's own run went on in the
clone: its fourth attempt stopped on ``net4028`` as foreseen, and its fifth
routes the same 187 nets (figures below, where it ended in this session).

The rest of the stage and the final stage, the views and the top's final
stage ran by hand with make's commands (``make -n``) in the main build
folder, from that round's database; no stamp was written for them. The
finish step read::

   eco: after the ECO: setup 11.5 ps, hold 1.6 ps

(the flow's figures, against +10.6 ps and +3.5 ps in trial eco-n).

.. image:: img/gcd_row_eco_change.png
   :width: 300
   :alt: the ECO row, new cells red, removed cells' frozen places blue

The row after trial eco-o (``make eco-picture``'s commands on its
``5_route.odb``): the 1,415 new cells in red, beside the candidate-list
SRAM on the south edge, and the frozen places of the 729 removed cells in
blue.

Trial eco-o: sign-off of the row
--------------------------------

``signoff run signoff/gcd_row_eco.toml --record`` on that database (the
except list checked against the edit step's report first, as make does)::

   PASS  frozen       5 of 5 items passed, 153 s
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  routing      6 of 6 items passed, 542 s
   PASS  drc          3 of 3 items passed, 627 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... setup_slack_ns=0.011547 hold_slack_ns=0.001554 ...
   SIGNOFF PASS gcd_row_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The size of the change, from the report's figures: 1,415 cells added, 729
removed, 0 resized, 0 moved, 4,585 nets rerouted (the ECO's own goals:
2,500, 2,500, 0 and 5,000). Setup +11.5 ps and hold +1.6 ps, against
+12.0 ps and +7.3 ps on the frozen row; the hold figure is thinner than
trial eco-n's +3.5 ps (flat timing below).

Make's own run and the stamps
-----------------------------

Make's run in the clone went on after the round by hand: its fifth attempt
routed the same 187 nets, the router's count ended at 0, the check read
26 new markers and none standing, and the finish step read the same setup
+11.5 ps and hold +1.6 ps. Its ``5_4_eco_routed.odb`` and ``5_route.odb``
are byte for byte those of the main build, on which sign-off ran. Its
final stage and views (``make gcd_row_eco-abstract`` in the clone) equal
the main build's but for time stamps (the GDS's records compared without
its BGNLIB and BGNSTR dates, the SPEF's date line) and the order of two
``set_timing_derate`` lines in the SDC. So the stamps that make wrote in the
clone for the route, final and view stages (same commit, same digests)
were copied into the main build, and ``make garonne_gcd_eco-final`` then
ran there from them.

Own checks on the ECO row
-------------------------

On trial eco-o's row (main build, commit ``e1fea4a``):

- ``make eco-markers``: ``confirm_markers: 0 of 26 markers stand`` (pass).
- ``scripts/check_slvt.py gcd_row --netlist`` the ECO row's final netlist:
  296 SLVT cells of 47,724, 0.62% (pass).
- ``scripts/scan_shift.py`` on the ECO row's final netlist and on the top's
  with the ECO rows: ``SCAN SHIFT PASS: gcd_row`` and ``SCAN SHIFT PASS:
  garonne_gcd`` (31,418 of 31,418 flops on a chain).

The top's first sign-off run with the ECO rows ran beside the row's and
read the row's ``report.json`` while the row's run had emptied its folder:
power, ir and levels failed on "there is no file
build/signoff-full/gcd_row_eco/report.json", and the other 26 checks
passed (setup +13.5 ps, hold +10.2 ps). It ran again after the row's
run had ended (next section).

Trial eco-o: the top and flat timing
------------------------------------

``make garonne_gcd_eco-final`` (the top's routed database through its final
stage with the ECO row's GDS and views in the four places), then
``signoff run signoff/garonne_gcd_eco.toml --record``::

   figures: ... power_mw=101.97 period_ns=1.176 setup_slack_ns=0.013489 hold_slack_ns=0.010158 ...
   SIGNOFF PASS garonne_gcd_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

(port skew 51.3 ps, IR drop 0.92%, no router or DRC marker, levels passed
on the ECO row's sign-off report). ``make flat-timing-eco`` on the
sign-off runs of both, with the ECO row in all four places
(``runs/flat/eco-o``):

======  ======  ============  ===========
mode    corner  setup (ps)    hold (ps)
======  ======  ============  ===========
func    SS      +11.5         +19.2
func    FF      +265.6        +1.6
shift   SS      +847.6        +18.4
shift   FF      +979.9        +9.2
======  ======  ============  ===========

The FF hold figure in func is the ECO row's own (+1.6 ps, a path inside
the row); flat timing reads it the same.

Results
-------

================================  ===================  ===================  =====================
item                              eco-n                eco-o                goal or limit
================================  ===================  ===================  =====================
cone patch                        structural match     functional match     --
cells added / removed / moved     1,739 / 1,541 / 0    1,415 / 729 / 0      2,500 / 2,500 / 0
first round                       eco-j's              own: 2,269 nets      --
marker rounds                     2, passes 0 to 2     1, passes 0 to 6     --
nets_rerouted (sign-off)          6,259                4,585                5,000
routing, DRC markers (sign-off)   0, 0                 0, 0                 0
row setup / hold (sign-off)       +10.6 / +3.5 ps      +11.5 / +1.6 ps      met
top setup / hold (sign-off)       +13.5 / +10.2 ps     +13.5 / +10.2 ps     met
sign-off, row                     FAIL: goals          PASS                 --
sign-off, top                     FAIL: levels         PASS                 --
================================  ===================  ===================  =====================

Open: the release run from a clean checkout (``make signoff``) and the
hand-off views of the ECO.
