Integration notes
=================

Garonne-GCD is delivered as one hard block, ``garonne_gcd``, which contains
four instances of the row partition ``gcd_row`` and one outer partition
``gcd_outer``. The controller carries four engines side by side, each with
its own place on the register ring.

Clocks and resets
-----------------

=========  =========  ===========================================================
clock      frequency  use
=========  =========  ===========================================================
clk        850 MHz    core; 100 MHz in scan shift
rr_clk     100 MHz    register ring node, asynchronous to ``clk``
=========  =========  ===========================================================

``rst_n`` and ``rr_rst_n`` are synchronized inside the block, so they can be
driven from any source. Their minimum low times and effects are in the
interface description, section Resets. Both clocks must run while a reset is
low.

Modes
-----

=======  ==========  ===============================================================
mode     scan_en     clocks
=======  ==========  ===============================================================
func     0           ``clk`` at 1.176 ns, ``rr_clk`` at 10 ns
shift    1           both at 10 ns
=======  ==========  ===============================================================

Every flop is a scan flop. Chains hold one clock domain each: one chain per
partition on ``scan_in[4:0]``/``scan_out[4:0]``, the top's own ``clk``
flops on bits 5 and 6, and the ring domain on bit 7. Chains are stitched
after placement, and the scan flops of ASAP7 have only an inverted output,
so a chain inverts between flops.

Ports
-----

The ports, their handshakes and the register map are in the interface
description. Ingress pins are on the north edge, egress pins on the south
edge, and the ring, scan, clock and reset pins on the east edge. Port timing
is budgeted against the mean clock arrival at the port registers:

==========  =============  ===============================================
ports       mode           delay outside the block
==========  =============  ===============================================
nd_*        func           530 ps, inputs and outputs
hs_*        func           590 ps, inputs and outputs
scan_*      func           590 ps
rr_*        every mode     4 ns at 100 MHz
every port  shift          4 ns
==========  =============  ===============================================

Every port is timed with a BUFx2_ASAP7_75t_L driver and a 10 fF load.

Power
-----

The block has one supply, VDD and VSS. The top's grid runs to M9, with M8 and
M9 used only for power, and the block expects its feed on the M9 straps.
The specification allows a static drop of 3% per rail, shared as 2% for the
top and 1% for each partition, at 1.5 mW for each SRAM macro.

Margins and open risks
----------------------

The figures below come from release 1.2's release run (``make -j4
signoff`` at commit ``0f1ddcc`` in a fresh clone): the full sign-off runs
of the design that the hand-off gives (``gcd_row`` after the late ECO and
its hold stage, the top with that row in its four places, ``gcd_outer``;
all SIGNOFF PASS with ``--release``), the frozen top's run, and flat
timing of the whole hierarchy on those runs (``runs/flat/release-1.2``
and ``runs/flat/release-1.2-eco``). The top's own figures are the same
with the frozen and with the ECO rows. Paths into and out of the SRAM
macros are timed on the macros' abstract views, some of them typical
only (their delays and their setup and hold checks derated by 10%), so
those figures are estimates.

=====  ======  =============  ============  =====================================================
mode   corner  top setup      top hold      flat (setup, hold)
=====  ======  =============  ============  =====================================================
func   SS      +0.4 ps        +18.1 ps      +0.4 ps, +16.3 ps (frozen rows the same)
func   TT      +141.0 ps      +15.6 ps      not run
func   FF      +212.9 ps      +8.2 ps       +212.9 ps, +7.3 ps (frozen rows +212.9, +4.4)
shift  SS      +636.8 ps      +18.1 ps      +636.8 ps, +16.3 ps
shift  FF      +881.2 ps      +8.2 ps       +881.2 ps, +7.3 ps (frozen rows +881.2, +4.4)
=====  ======  =============  ============  =====================================================

The top's worst setup path is an ingress input, ``nd_data[26]`` to
``u_merge.word_data_q[26]``, met by 0.4 ps at SS.

Flat timing reads the kit's SEQ Liberty through copies without the
condition on the clock gates' clock arc, as sign-off does with its own,
so every register is clocked in both modes.

Inside the partitions the worst slack is +11.9 ps setup and +2.5 ps hold
(``gcd_row``, frozen), +12.1 ps and +9.4 ps (``gcd_row`` after the late
ECO, the hand-off's row) and +59.4 ps and +7.3 ps (``gcd_outer``). Hold
inside a partition can read a few ps worse in flat timing than alone,
because the top's clock reaches each row at its own latency: with the
frozen rows the worst flat hold is +4.4 ps at ``u_row1/fill_data[103]/SI``,
a scan link; with the ECO rows it is +7.3 ps at
``u_outer/u_label_store/u_best_store/u_macro/addr_in[1]``, the outer
partition's own worst hold endpoint.

Port budgets count from the mean clock arrival at the top's registers:
0.629 ns at SS, 0.470 ns at TT and 0.381 ns at FF from the ``clk`` pin.
The port registers spread around that mean by up to 50.2 ps at SS, 35.6 ps
at TT and 28.0 ps at FF, under the 58.8 ps that the specification allows;
the farthest is an egress register (``u_egress.taken_fail_q``, 50 ps
before the mean at SS). The slacks above already include each register's
own arrival. The skew matters where the chip's timing takes one latency for
the whole block, as a budget from the mean does: at the earliest register
an output's hold window reaches about 50 ps ahead of that figure.

The static drop is 0.96% on VDD and 0.92% on VSS at the top, 0.99% inside
``gcd_row`` and 0.47% inside ``gcd_outer``, against 2% and 1%, with the
feed at the bump sites that the top's sign-off configuration names (two
columns, one 16 um pad every 25 um). A different bump map changes these
figures.

Hand-off views against flat timing
----------------------------------

``make handoff-check`` reads the hand-off folders as an integrator would:
in a fresh sta session for each mode and corner it links the top's
netlist against the partitions' Liberty models, the standard cells and the
SRAMs, reads the top's SPEF and the mode's hand-off SDC, and times every
partition pin. It then times the same pins flat, from the sign-off runs'
netlists and parasitics. It fails on a missing view, an unlinked instance,
a warning while reading Liberty, netlist, SPEF or SDC, and a partition pin
that is constrained flat but not through the models. On the views of this
release it compares 2,403 pins in each mode and corner with no problem.

The models are optimistic at the top's inputs into the row partitions.
Their setup and hold constraints are scalar, so they miss the input slew,
and the top drives some of its long broadcast nets with slow edges. The
worst slack of each group, model against flat, in ps (func mode; shift
gives the same differences on a 10 ns period):

===============  ====  =============  =============  =============  ===========
group            pins  setup SS       setup FF       hold SS        hold FF
===============  ====  =============  =============  =============  ===========
outer ``cfg_``   24    749.6 / 717.9  946.0 / 927.5  197.2 / 185.4  86.1 / 80.2
outer ``lbl_``   87    628.5 / 589.4  826.5 / 823.6  68.4 / 61.2    54.6 / 51.0
outer ``rel_``   120   672.3 / 584.2  877.7 / 814.2  138.1 / 124.3  55.9 / 49.1
outer ``rst_n``  1     793.1 / 770.2  969.8 / 956.3  157.9 / 144.8  64.8 / 55.3
outer ``scan_``  2     187.6 / 171.6  355.9 / 346.6  116.5 / 105.8  58.2 / 53.4
outer ``seq_``   5     745.5 / 717.3  941.5 / 924.7  123.0 / 107.7  45.9 / 36.8
row ``cfg_``     128   455.8 / 381.8  725.9 / 672.4  194.2 / 183.4  85.2 / 75.7
row ``cw_``      732   448.8 / 442.9  725.5 / 722.8  49.7 / 37.1    24.4 / 18.3
row ``lbl_``     348   618.3 / 475.6  779.5 / 673.8  171.0 / 149.7  71.9 / 60.0
row ``llr_``     800   299.4 / 118.5  583.7 / 451.9  147.1 / 155.0  64.8 / 60.6
row ``rel_``     124   672.5 / 584.2  847.2 / 814.2  65.0 / 53.6    41.4 / 36.3
row ``rst_n``    4     792.4 / 760.8  945.1 / 927.3  96.6 / 74.2    30.6 / 16.8
row ``scan_``    8     242.6 / 233.3  385.7 / 379.4  84.9 / 75.6    38.7 / 33.2
row ``seq_``     20    584.0 / 417.0  752.5 / 630.2  160.7 / 154.1  78.7 / 75.4
===============  ====  =============  =============  =============  ===========

The largest optimism at one pin is +215.9 ps of setup at
``u_row3/llr_data[169]`` at SS (flat path ``u_bcast.fill_data_q[169]`` to
``u_row3/fill_data[169]/D``), where the top's net reaches the row's input
hold buffer with a 978 ps edge, and +60.1 ps of hold at
``u_row2/seq_done`` (to ``u_seq.row_done_q[2]``). Every flat figure is
met, so the block closes, but a chip-level timing run on the models alone
reads the row inputs too well.

The same flat sessions find 343 cell pins over the kit's 320 ps
max_transition at SS, all on nets of partition pins: 338 on ``llr_``
nets, two on ``seq_start``, one on ``lbl_valid`` and two on the net of
``u_row2/rel_reliability[3]`` into ``u_outer``. The worst LLR nets each
feed ``u_row2`` and ``u_row3`` from one inverter in the top (INVx3 on
``llr_data[169]``, 978 ps at the far row's input hold buffer). The
partitions' models carry no transition limit on their inputs, so the
top's own sign-off does not see these. No pin is over max_capacitance.

Budgets against use
-------------------

``make budget-use`` compares each partition port's budget (70% of the
cycle outside the partition in func, 823 ps; 4 ns in shift; a minimum of 0
for hold) with what the top uses in flat timing: the arrival at an input
and the required time at an output, against the clock at the port's
reference register. Each group's worst port, in ps (budget less use on the
setup side, use on the hold side, where the budget is 0):

===============  ======================================  ========================================  =======================================
group            func SS setup                           shift SS setup                            func FF hold
===============  ======================================  ========================================  =======================================
outer ``cfg_``   ``cfg_threshold[14]``, 173.9, +649.1    ``cfg_threshold[14]``, 174.4, +3,825.6    ``cfg_threshold[12]``, +61.0
outer ``lbl_``   ``lbl_label[37]``, 349.5, +473.5        ``lbl_label[37]``, 352.0, +3,648.0        ``lbl_label[49]``, +50.5
outer ``rel_``   ``rel2_reliability[0]``, 243.4, +579.6  ``rel2_reliability[0]``, 243.8, +3,756.2  ``rel3_valid``, +41.1
outer ``rst_n``  ``rst_n``, 81.5, +741.5                 ``rst_n``, 81.9, +3,918.1                 ``rst_n``, +31.2
outer ``scan_``  ``scan_in``, 695.1, +127.9              ``scan_in``, 4,071.4, -71.4               ``scan_in``, +48.2
outer ``seq_``   ``seq_done``, 162.4, +660.6             ``seq_done``, 164.9, +3,835.1             ``seq_start``, +41.0
row ``cfg_``     ``cfg_weight[30]``, 442.0, +381.0       ``cfg_weight[30]``, 435.9, +3,564.1       ``cfg_weight[20]`` of ``u_row0``, +58.8
row ``cw_``      ``cw_valid``, 481.0, +342.0             ``cw_valid``, 491.8, +3,508.2             ``cw_data[17]`` of ``u_row2``, +24.3
row ``lbl_``     ``lbl_valid``, 313.3, +509.7            ``lbl_valid``, 307.1, +3,692.8            ``lbl_choice[11]`` of ``u_row0``, +46.7
row ``llr_``     ``llr_data[132]``, 572.9, +250.1        ``llr_data[132]``, 566.7, +3,433.2        ``llr_row[4]`` of ``u_row0``, +43.7
row ``rel_``     ``rel_reliability[3]``, 351.8, +471.2   ``rel_reliability[3]``, 362.6, +3,637.4   ``rel_best_valid`` of ``u_row0``, +41.6
row ``rst_n``    ``rst_n``, 135.7, +687.3                ``rst_n``, 129.5, +3,870.5                ``rst_n`` of ``u_row2``, +15.6
row ``scan_``    ``scan_in``, 666.8, +156.2              ``scan_in``, 4,036.6, -36.6               ``scan_in`` of ``u_row1``, +22.9
row ``seq_``     ``seq_start``, 346.5, +476.5            ``seq_start``, 340.4, +3,659.6            ``seq_level[0]`` of ``u_row0``, +55.8
===============  ======================================  ========================================  =======================================

The run lists 10 misses, all in shift: the five partition ``scan_in``
pins at SS (by 19.9 to 71.4 ps) and at FF (by 7.7 to 39.8 ps). The top's
own ``scan_in`` ports already take 4 ns outside the block, the same as
each partition's budget, so the top's wire to a partition's ``scan_in``
exceeds it. Flat timing of these paths is met (shift setup slack at SS
is +636.8 ps or more on every path). No hold budget is missed. ``cw_row[4:0]`` is left
open at the top, and 13 pins are held constant in each mode.

Open items that matter to integration:

- ``make handoff`` gives the design after the late ECO and its hold stage:
  the ECO row (its list selector saturates the candidate metric at 255 and
  keeps test pattern 0 ahead on equal metrics, as the interface
  description says), the outer partition, and the top with the ECO row in
  its four places.
- The top meets setup by 0.4 ps at SS (``nd_data[26]`` to
  ``u_merge.word_data_q[26]``): an ingress input delay larger than the
  budget's by more than that misses.
- The top's nets into the partitions leave 343 cell pins over the 320 ps
  transition limit in flat timing (above); the top needs buffering on
  those nets or a transition limit on the partition inputs in its
  constraints. A trial top with the kit's 320 ps as a limit on every pin
  of its level left none over at global route; it is not routed or signed
  off (run record "Top: a transition limit on the partitions' input
  pins").
- The partition models are optimistic by up to 216 ps of setup at the row
  inputs (above). Chip-level timing should use flat timing for the row
  inputs, or derate them.
- SRAM paths rest on the macros' abstract views (above), and the IR
  figures on the bump map of the top's sign-off configuration.
