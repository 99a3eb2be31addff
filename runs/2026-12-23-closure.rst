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

Results
-------

Full sign-off runs (``signoff run signoff/LEVEL.toml --record``, folders
``build/signoff-full/LEVEL``)::

   SIGNOFF PASS gcd_row: 28 passed
   SIGNOFF PASS gcd_outer: 28 passed
   SIGNOFF FAIL garonne_gcd (not signed off): 22 passed; failed: routing,
   drc, levels; open: ir, slack, clocks, electrical

``levels`` failed only on its stale pending row (both partitions pass); the
row is removed.

========================  =======================  ===============================
item                      before                   after
========================  =======================  ===============================
row M4 marker             1 (every layout)         0 (fifth layout)
outer M4 marker           1 (every layout)         0 (fourth layout)
row clock slew, TT        45.5 ps; 74.0 ps (4th)   25.1 ps
row setup / hold          +28.1 / +6.1 ps          +12.0 / +7.3 ps
outer setup / hold        +54.7 / +4.4 ps          +55.4 / +8.3 ps
top clock slew, TT        187 ps on 72 pins        met
top internal setup, SS    -0.7 ps                  met
top output setup, SS      -47.2 ps (``hs_valid``)  -49.9 ps (``hs_valid``)
top hold, FF              -20.3 ps, 37 endpoints   -12.7 ps, 13 endpoints
top slew pins, SS         14 (371 ps)              22 (346 ps)
top IR, VDD / VSS         2.82% / 2.92%            2.60% / 2.69%
top routing markers       0                        7 (M3 corner spacing)
========================  =======================  ===============================

What the top's misses come from, as read in the database and the reports:

- ``hs_valid``: the egress's reset register is kept now, but placement put
  it at (130.5, 471.4) um, in the middle of the column and 350 um from the
  egress, and the common clock hook gave it a leaf of its own whose buffer
  hangs from a tree net 140 um away. Its clock arrives at 0.847 ns against a
  mean of 0.777 ns at SS, which also fails port skew (70.3 ps, 58.8
  allowed). The register needs a place beside its unit, as the freeze
  section asks; placement did not put it there by itself.
- Hold from ``hs_ready`` into the egress's skid register: the flow's own
  view read +9.7 ps after its routing ECO, sign-off -12.7 ps at FF. The gap
  is not explained yet.
- The 7 M3 corner-spacing markers lie between the routing ECO's new nets
  and held nets: the scratch router holds other nets as special wires and
  does not keep that spacing to them.
- IR: the four row partitions read 2.5 to 2.6% at their supply pins, the
  top's own cells in the east strip at most 1.3%.

Flat timing (``make flat-timing``, reports in ``build/flat``) now takes
its port budgets from the top's own registers (``flat_timing: port budgets
of clk refer to u_merge.claim_weight[7]$_DFF_P_/CLK``). On the current
layouts (reports in ``runs/flat/fourth-pass``):

=====  ======  ==========  ==========  ======================================
mode   corner  setup (ps)  hold (ps)   worst paths
=====  ======  ==========  ==========  ======================================
func   SS      -49.8       -4.5        setup at ``hs_valid``; hold from
                                       ``hs_ready`` into the egress
func   FF      +120.0      -12.7       hold from ``hs_ready``, as at the top
shift  SS      +742.9      +17.1
shift  FF      +926.9      +3.4
=====  ======  ==========  ==========  ======================================

The flat misses are the top's own; every path inside the partitions meets. With ``FLAT_PARTITIONS=u_rowA``, a partition list that
matches no instance, the script stops, as it must.

Late ECO on the routed row
--------------------------

``make gcd_row_eco-patch`` synthesized the patched RTL as variant eco and
compared it with the frozen netlist: 216 changed registers, 1,698 new cells
from the patched netlist, 680 nets reused. The edit step placed them with
every start cell locked (1,738 cells added with repair, 1,541 dead cells
removed, no start cell moved, frozen setup +12.0 ps and hold +7.3 ps). Its
first routing trial held every other wire and met 6,182 violations in its
first pass (1,023 shorts on M2), since held wires covered the new cells'
pins. With the 1,306 nets that pass over new cells released (3,909 nets
to route), the passes read 6,508, 2,114, 2,116, 1,285, 1,169, 1,090 and
970 violations: falling, but slowly, since every other wire is held. That
routing was still running when this record was written, so the ECO database, its sign-off (``signoff/gcd_row_eco.toml``)
and the top's sign-off with the ECO row (``signoff/garonne_gcd_eco.toml``)
have not run.

On the current layouts' final netlists, ``scripts/check_slvt.py`` passes at
every level (SLVT 280 of 47,038 cells in the row, 109 of 26,221 in the
outer partition, 99 of 14,447 at the top), ``scripts/scan_shift.py`` passes
at every level, and ``scripts/check_floorplan.py gcd_row`` passes. Not run
on them: the four-state and label-loop runs (they passed on the third
layouts and the RTL is unchanged for them but for the top's kept reset
registers), and the hand-off views of the top.
