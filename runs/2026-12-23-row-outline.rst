Second pass: a square row partition, port buffers on the scan chains
=====================================================================

Runs of 2026-12-23, second session, on the commits named in each section.
Slack is the flow's own, at the slow corner, from global-route parasitics
unless a section says otherwise.

Why the 84 um row did not route (diagnosis)
-------------------------------------------

The four attempts of the first pass (grt-a to grt-d in
``2026-12-23-first-pass.rst``) changed the routing reserve, a density screen
and the bank stack's place. None changed the outline. Before a fifth, the
congestion report of grt-a and the placed database of grt-b were read
(scratch scripts, not committed):

- All 928 overflowing gcells of grt-a lay in one band, y = 70 to 100 um,
  across the whole width, and 926 of them were vertical overflow
  (``capacity:21 usage:22``). The horizontal layers had room to spare:
  at 15% reserve grt-b used M2 at 40% against M3 at 64%.
- Nets whose pins lie on both sides of a horizontal line at y = 90 um:
  2,458, of which 924 are internal to the Chase lanes and 800 top-level
  nets of the row (``lookup_magnitude``, ``magnitude_low``/``high``,
  ``read_data`` and repair buffers). At the line's 84 um the two vertical
  layers (M3, M5) give about 3,000 tracks at the 25% reserve, before any
  local net. Across a vertical line the count was 940 to 1,280 nets over
  163 um of three horizontal layers.
- The placement had spread each lane over most of the height (lane 0 held
  cells from y = 0 to 150 um), so lane-internal nets added to the same
  crossing.

The outline, not the macro placement, set the limit: a tall, narrow block
whose modules the placer orders from north to south pushes every
connection between them through lines that only two vertical layers cross.

Fix (grt-e, route-e)
--------------------

``flow/size_outline.py`` sizes the row partition from a width of 116 um,
which makes its core square at the same 56% utilization (114.9 x 116.4 um,
55.9%); the outer partition keeps 84 um. The top's die follows from the
column: 145 x 632.61 um (91,729 um2, against 113 x 816.75 = 92,293 um2).
The platform's 25% routing reserve is back for the row (its 15% setting
is removed).

Global routing of the row at the platform's 25% reserve, first pass
(``build/flow/logs/asap7/gcd_row/base/5_1_grt.log``)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              292285        146844           50.24%             0 /  0 /  0
   M3              417639        251895           60.31%             0 /  0 /  0
   M4              319022        141557           44.37%             0 /  0 /  0
   M5              323583        136814           42.28%             0 /  0 /  0
   M6              219170         49607           22.63%             0 /  0 /  0
   Total          1571699        726717           46.24%             0 /  0 /  0

against 928 overflowing gcells for the 84 um outline at the same reserve.
Setup after the repair at global route: +0.7 ps. Hold repair there left
``RSZ-0064`` (worst -33.8 ps against its 10 ps margin, TNS -104 ps, at
``g_lane[3].u_lane/syndrome_lrb_w[30]`` SI, a scan link): those few
endpoints go to the ECO stage. Hold repair after the tree inserted 4,022
buffers (1,492 in the 84 um outline), since the scan chain's links now run
farther on the square outline.

The first pass of detailed routing reached 10,995 violations at 60% of the
die, against 16,602 at the same point in route-a of the 84 um outline.
(An earlier version of this record gave 5,448 at 80%: that line was read
from the outer partition's log by mistake.) The pass ended at 27,224
violations (39,072 in route-a), and the second pass was at 10,721 at 90%
when the kernel killed the router for want of memory (``Out of memory:
Killed process ... anon-rss:18560596kB``): the ECO trial below ran beside
the three flows and took the machine past its 48 GB. The route was started
again from the same global route, with nothing else beside the flows.

Scan port buffers
-----------------

The flow buffers ports before global placement, while ``scan_out`` is still
tied low, and the chain stitched after placement then met its ports bare:
sign-off's electrical check failed ``port_buffers`` on ``scan_out`` of
``gcd_outer`` and on ``scan_out[5]`` and ``scan_out[7]`` of the top. The
stitch now starts and ends every chain in a BUFx2 placed next to its pins
(``flow/hooks/scan_stitch.tcl``); the placed row and outer partitions report
``FLW-0911`` with 6,532 and 3,108 flops as before.

Top channels (top-b)
--------------------

The first top run on the new outlines stopped in detailed placement::

   [WARNING DPL-0004] Placed in rows check failed (23).
    PHY_EDGE_ROW_1253_2_Left_1927 ... TAP_TAPCELL_ROW_910_2_5351
   [ERROR DPL-0033] detailed placement checks failed.

Rows 904 to 910 and 1253 to 1260 are the short rows east of the outer
partition (84 um wide, under and over 116 um rows): their west endcaps lay
under the channel blockages, which spanned the column's full 116 um. A
channel now spans the narrower of its two partitions
(``flow/garonne_gcd/macros.tcl``), as the floorplan check already measured
it. The rerun placed, built its tree and routed globally with no overflow
(M3 31%, M5 25%, M7 12%); its setup repair ended at +1.4 ps and hold met
its 10 ps margin.

Routing ECO (not in the flow)
-----------------------------

A scripted ECO stage between detailed routing and the final stage was
tried on a copy of the first pass's routed ``gcd_outer`` (27 hold buffers
against extracted parasitics, and the one marker net to route again).
Both orders of the edits and OpenROAD's incremental global route
(``global_route -start_incremental`` ... ``-end_incremental``) in a fresh
session from the routed database gave a detailed route that grew instead of
mending: 667,425 and then 413,235 violations part-way through the first
pass, against one before. Both runs were stopped. The incremental global
route appears to give every net a new route when it is started from a
loaded database, so that the existing wires and the new guides disagree.
The stage is not in the flow; the last hold misses and markers stay for
another attempt (destroy every wire and route again from the guides, or
route the changed nets alone).

gcd_outer, second layout
------------------------

On the rewritten outline (84 x 92.61 um) and with the scan port buffers,
detailed routing at four threads took 9,213, 1,775, 1,293, 97, 16, 6, 6
and then 1 violation, and left the same M4 marker as the first layout
(``best_read_data[0]`` at the pin edge of ``u_label_store/u_second_store``).
Full sign-off (``make signoff-full-gcd_outer``, figures in
``runs/signoff.csv``)::

   SIGNOFF FAIL gcd_outer (not signed off): 24 passed; failed: structure,
   electrical; open: routing

The two failures are the pending rows that the fixes cleared (sign-off
asks for their removal) and a new slew item: 12 pins over 320 ps at SS
(worst 334.5 ps), which the first layout did not have. Setup +34.0 ps,
hold +4.8 ps, IR 0.47%, power 10.8 mW, DRC and LVS clean.

Top, second layout (top-b)
--------------------------

Built from the partitions' globally routed views (``ABSTRACT_STAGE=5_1_grt``)
with the fixes of commit 9295149. Detailed routing at four threads: 6,695,
1,402, 1,230, 410, 311, 180, 143, 38, 19, 8 and then 0 violations. The
final stage stopped at the GDS merge, since ``gcd_row`` had no GDS yet.
Sign-off without the checks that need the GDS or the bench
(``signoff run --only ... --out build/signoff-top2``)::

   SIGNOFF PARTIAL garonne_gcd (not signed off): 14 passed; open: slack,
   clocks, electrical

==========================  ===================  ====================
item                        first layout         second layout
==========================  ===================  ====================
die                         113 x 816.75 um      145 x 632.61 um
setup, func SS              -119 ps (scan port)  +10.6 ps
hold, FF                    -45 ps, 240 ends     -17.1 ps, 8 ends
hold, SS                    -1 ps, 1 end         -23.9 ps, 3 ends
crossings                   fail (names)         pass
clock slew at TT            354 ps, 138 pins     216 ps, 137 pins
port-register skew          94 ps (59 allowed)   40 ps, pass
slew over 320 ps at SS      61 pins              24 pins
port buffers                scan_out[5], [7]     pass
==========================  ===================  ====================

The clock slew limit at ASAP7's typical corner is 60 ps; the tree's leaves
are still too long for it. The hold misses rest on the row's early view.

gcd_row, detailed routing (route-e)
-----------------------------------

Restarted at eight threads from the same global route: 27,224, 6,758,
5,775, 245, 7 and then 1 violation, which the remaining passes (to the
64th) did not clear::

   violation type: Metal Spacing
      srcs: net:read_data\[0\] inst:u_store/u_bank1/u_macro
      bbox = (17.2360, 74.8800) - (17.2600, 74.9280) on Layer M4

It is the same marker as in ``gcd_outer`` (``best_read_data[0]`` at
x = 17.236 to 17.260 um): in both partitions the lowest data output pin of
a mirrored SRAM at the west edge, where the pin meets the macro's east
edge at 17.26 um. A floorplan-wide cause (the pin's place against the M4
tracks) is the likely one, and both markers stay for one fix.

gcd_row, first GDS and full sign-off
------------------------------------

The final stage wrote the row's first GDS (picture ``img/gcd_row_route.png``).
Full sign-off (``make signoff-full-gcd_row``, figures in
``runs/signoff.csv``)::

   SIGNOFF FAIL gcd_row (not signed off): 22 passed; failed: rtl, routing,
   slack, clocks, electrical

Passed: DRC, LVS, IR, power (20.4 mW), bench, gatesim, coverage, mutants,
equiv, crossings, structure, placement, grid, macros and the constraint
checks. Failed, each a pending row with its figure:

- slack: setup -18.3 ps at SS from ``rst_n`` (15 endpoints); hold -28.3 ps
  at FF on scan links into lane 3 (7 endpoints), the ones that hold repair
  at global route left.
- electrical: 965 pins over 320 ps slew at SS, most of them scan-link SI
  pins behind hold delay cells; two delay cells over their capacitance.
- clocks: slew up to 166 ps at TT on 49 clock pins (60 allowed).
- routing: the M4 marker above.
- rtl: four SRAM address inputs (``addr_in[7:6]`` of both banks) differ
  from the RTL and 196 registers are undecided, while equiv against the
  synthesized netlist passes. Not diagnosed in this session.

Top GDS
-------

With the row's GDS in place the top's final stage merged its GDS (picture
``img/garonne_gcd_route.png``). No full top sign-off run was made on it in
this session, and its timing rests on the partitions' early views.
