Closure: partition markers, row clock slew, top reset, top clock, grid and ECO routing
=======================================================================================

This record covers the fourth and fifth row layouts, the fourth outer
layout and the fourth top layout, all built in one clean build folder from
the frozen RTL and the flow at the commits named below, and the ECO
machinery that the closure and the late ECO share. Each part gives the
tool's lines, the cause, the fix and the figures before and after.

Partition M4 spacing marker
---------------------------

Every layout of both partitions had kept one Metal Spacing marker at the
lowest data output pin of the lower SRAM of the west stack::

   violation type: Metal Spacing
      srcs: net:read_data\[0\] inst:u_store/u_bank1/u_macro
      bbox = (17.2360, 74.8800) - (17.2600, 74.9280) on Layer M4

The marker is 24 nm wide and 48 nm tall and lies inside the pin's x range,
from y = 74.880 to 74.928 um. The macros are 42 um tall and were stacked
flush from the north edge, so the upper bank's bottom edge and the lower
bank's top edge both lie at 74.880 um. The SRAM LEF puts ``rd_out[0]`` 48 nm
above the macro's bottom edge (``RECT 0.000 0.048 0.024 0.072``) and
obstructs M4 over the whole macro. The marker is therefore the gap between
the upper macro's lowest pin and the lower macro's obstruction. That
obstruction is wide metal, which needs 72 nm to any M4 shape (the spacing
table of the technology LEF), and the gap was 48 nm. The pins themselves
are on the M4 tracks: a bottom edge on a multiple of 48 nm puts the pin's
centre at 0.012 + 0.048k um, the track offset and pitch.

Fix: ``west_stack`` in ``flow/hooks/macros.tcl`` leaves one M4 track
(48 nm) between stacked macros, which puts the pin 96 nm from the lower
obstruction. Both partitions then routed with no marker (detailed routing
of the row: 12,758, 2,722, ... 5 and then 0 violations; the outer
partition: 0 at the end), and sign-off's routing check passes at both.

Row clock slew (fourth row layout)
----------------------------------

The row's fourth layout passed routing but failed one clock item::

   fail slew/func/TT: 73.971 ps (at most 60), g_lane[3].u_lane/out_valid$_SDFF_PN0_/CLK; 6 of 6533 pins over

The leaf ``clknet_leaf_45_clk_regs`` had 9 sinks over x = 17.2 to 87.8 um and
y = 6.4 to 74.5 um. The common hook cuts register leaves to 30 um and only
then hangs each SRAM clock pin on the nearest leaf, and here all three SRAMs
joined that one leaf. Fix: every SRAM clock pin gets a BUFx12 of its own
beside the macro, driven from the net that drives the nearest leaf's
buffer (``flow/hooks/sram_clock_buffers.tcl``, the top's earlier code, now
shared by the row and the top). The fifth row layout passes the clock check.

Top ``hs_valid`` setup
----------------------

The top's third-pass sign-off read -47.2 ps at the ``hs_valid`` output:
flat synthesis had merged the egress's reset register with the broadcast's
outer-partition reset register. After the post-freeze change (every unit's
reset register at the top kept, ``(* keep *)`` on its ``always_ff``), the
synthesized netlist holds all seven registers (``u_egress.unit_rst_n``,
``u_merge.unit_rst_n``, ``u_bcast.row_rst_n[0..3]``, ``u_bcast.outer_rst_n``),
where it held one before. The top's bench, coverage and mutants pass on
the changed RTL (``signoff run signoff/garonne_gcd.toml --only
bench,coverage,mutants``: 16 of 16 runs, coverage, mutants).

Top clock tree
--------------

Sinks are clustered by at most 16 within 20 um (``CTS_CLUSTER_SIZE``,
``CTS_CLUSTER_DIAMETER``), BUFx12 on M5 wires as before, and the partitions'
clock pins are balanced with the insertion delay that their views carry
(``min_clock_tree_path`` and ``max_clock_tree_path`` arcs written from the
routed databases). After the common hook the tree still held wide leaves
in the north band, driven by the tree repair's own BUFx16f and BUFx12f
cells, which the common hook does not split::

   net6516   BUFx16f_ASAP7_75t_SL  sinks 16  hpwl 86.6  (SDFH)
   net6519   BUFx12f_ASAP7_75t_SL  sinks 11  hpwl 88.0  (SDFH)

The top's own hook now cuts every leaf to 30 um whatever buffer drives it,
and moves a leaf buffer that stands farther than that from its part (2
buffers added and 16 moved).

Top power grid
--------------

The third layout read 2.82% of static drop inside ``u_row3`` against the
top's 2%, where the row alone reads 0.99% fed along its whole M6 straps.
At the top a partition is fed only where the top's M7 straps cross its M6
straps, one M7 strap of a rail every 10.8 um. M7 now has the partitions'
M6 pitch of 5.4 um.

ECO routing with every other wire held
--------------------------------------

An ECO's first runs on a routed database met routing markers by the
hundred thousand. On the row with the late ECO's 1,622 new cells (a trial
patch), the detailed router's first pass read::

   Completing 40% with 603006 violations.

and the earlier trial on the top had read 304,000. The cause is extraction,
not the router: OpenRCX rewrites the database's wires when it extracts
(it orders them and drops the router's patches), and every ECO script
extracted first, for its timing, and then edited, routed and wrote that
database. On the top's routed database one net went from 181 wire entries
with 3 patch rectangles to 86 entries and none::

   before 181
   after 86

and the top's first routing ECO, written after extraction, broke the
minimum-area rule at 10,558 places (``rules/Min_Area/M2``) in its sign-off
run. Fix: the ECO stages extract in a step of their own, which writes the
parasitics and never the database (``flow/eco/extract.tcl``), and the last
step writes the database before it extracts for its figures.

Two more faults were found on the way. Global routing's incremental update
dropped the wires of a net beyond the touched ones (``_01508_``, a scan link
of the top, which sign-off then found unrouted), so every signal net left
without wires after the update is routed. And the detailed router, started
on the edited database, is given a scratch copy read from DEF (its pin
access crashed on a copy read from the database, in
``dbITerm::setAccessPoint``) in which every other net's wires are special
wires, which it keeps; ``flow/eco/route_nets.py`` routes the touched nets
there and copies their wires back into the edited database. On the top's
fourth layout this routed the hold repair's 81 nets with no marker in a
few minutes.
