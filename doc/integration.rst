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

The figures below come from the full sign-off runs of the design that the
hand-off gives (``gcd_row`` after the late ECO and its hold stage, trial
hold-b; the top with that row in its four places; ``gcd_outer``, fourth
layout; all SIGNOFF PASS), the top's frozen run of release 1.0, and flat
timing of the whole hierarchy on those runs (``runs/flat/hold-b``, and
``make flat-timing`` on the frozen runs), all from commit ``5a7946d``'s
scripts. Release 1.1's release run (commit ``58eeba6``) gave the same
sign-off figures, and its flat timing, hand-off check and budget tables
are the same files as these, byte for byte. The top's own figures are the same with the frozen and with the
ECO rows. Paths into and out of the SRAM macros are timed on the macros'
abstract views, some of them typical only, so those figures are
estimates.

=====  ======  =============  ============  =====================================================
mode   corner  top setup      top hold      flat (setup, hold)
=====  ======  =============  ============  =====================================================
func   SS      +13.5 ps       +20.0 ps      +11.5 ps, +20.0 ps (frozen rows +12.0, +20.0)
func   TT      +190.1 ps      +17.5 ps      not run
func   FF      +265.5 ps      +10.2 ps      +265.6 ps, +3.7 ps (frozen rows +265.6, +3.4)
shift  SS      +631.4 ps      +20.0 ps      +631.4 ps, +20.0 ps
shift  FF      +881.0 ps      +10.2 ps      +881.0 ps, +3.7 ps
=====  ======  =============  ============  =====================================================

Until this release, flat timing in shift read the kit's SEQ Liberty, in
which a condition on the clock gates' clock arc made sta lose the clock at
every gate once ``scan_en`` is held high: 28,625 of 31,434 register clock
pins went unclocked and shift paths behind gates were not timed. Flat
timing now reads copies without that condition, as sign-off does with its
own, and every register is clocked in both modes.

Inside the partitions the worst slack is +12.0 ps setup and +7.3 ps hold
(``gcd_row``), +11.5 ps and +8.1 ps (``gcd_row`` after the late ECO, the
hand-off's row) and +55.4 ps and +8.3 ps (``gcd_outer``). Hold inside a
partition reads a few ps worse in flat timing than alone, because the
top's clock reaches each row at its own latency: the worst flat hold is
+3.7 ps at ``u_row2/label_choice[9]/SI``, a scan link, which has more
than the flow's 10 ps margin in the row's own timing.

Port budgets count from the mean clock arrival at the top's registers:
0.621 ns at SS, 0.465 ns at TT and 0.376 ns at FF from the ``clk`` pin.
The port registers spread around that mean by up to 51.3 ps at SS, 49.7 ps
at TT and 47.7 ps at FF, under the 58.8 ps that the specification allows;
the latest is a read merge input register (``u_merge.word_data_q[29]``, 51
ps after the mean at SS). The slacks above already include each register's
own arrival. The skew matters where the chip's timing takes one latency for
the whole block, as a budget from the mean does: at the latest register an
input's hold window reaches about 51 ps past that figure.

The static drop is 0.92% on VDD and 0.80% on VSS at the top, 0.99% inside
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

===============  ====  ================  ================  =============  =============
group            pins  setup SS          setup FF          hold SS        hold FF
===============  ====  ================  ================  =============  =============
outer ``cfg_``   24    710.0 / 697.7     929.9 / 922.0     275.7 / 244.8  130.3 / 108.9
outer ``lbl_``   87    618.5 / 593.7     828.1 / 813.7     45.0 / 53.6    27.9 / 34.9
outer ``rel_``   120   612.4 / 542.7     833.1 / 772.9     199.0 / 161.4  91.2 / 68.8
outer ``scan_``  2     176.3 / 175.5     351.1 / 351.0     135.2 / 138.8  65.0 / 66.2
outer ``seq_``   5     688.0 / 673.5     909.2 / 901.1     89.1 / 97.1    39.4 / 45.1
row ``cfg_``     128   389.9 / 360.6     710.5 / 670.8     201.2 / 191.7  87.7 / 79.2
row ``cw_``      732   501.8 / 468.4     728.1 / 712.7     43.9 / 57.6    37.8 / 33.1
row ``lbl_``     348   480.9 / 297.8     673.7 / 537.7     187.9 / 162.7  81.8 / 67.0
row ``llr_``     800   323.9 / 120.5     580.6 / 398.9     234.9 / 209.8  95.2 / 81.9
row ``rel_``     124   637.1 / 542.7     833.1 / 772.9     53.8 / 48.7    53.0 / 48.0
row ``scan_``    8     201.7 / 196.8     360.7 / 358.0     64.9 / 61.1    27.9 / 11.2
row ``seq_``     20    566.5 / 559.0     850.1 / 791.4     138.5 / 138.3  62.7 / 59.0
===============  ====  ================  ================  =============  =============

The largest optimism at one pin is +246.3 ps of setup at
``u_row3/llr_data[92]`` at SS (flat path ``u_bcast.fill_data_q[92]`` to
``u_row3/fill_data[92]/D``), where the top's net reaches the pin with a
1,158 ps edge, and +66.5 ps of hold at ``u_row1/llr_data[139]`` (from
``u_merge.fill_data[139]``). The reset and configuration pins read up to
57.6 ps optimistic for hold. Every flat figure is met, so the block
closes, but a chip-level timing run on the models alone reads the row
inputs too well.

The same flat sessions find 332 cell pins over the kit's 320 ps
max_transition at SS, all on the top's nets into the row partitions:
329 on ``llr_`` nets, two on ``seq_start`` and one on ``lbl_valid``. The
worst LLR nets each feed ``u_row2`` and ``u_row3`` from one INVx4 in the
top, whose edge is 102 ps at the driver and about 1.1 ns at the far row's
input hold buffer. The partitions' models carry no transition limit on
their inputs, so the top's own sign-off does not see these. No pin is
over max_capacitance.

Budgets against use
-------------------

``make budget-use`` compares each partition port's budget (70% of the
cycle outside the partition in func, 823 ps; 4 ns in shift; a minimum of 0
for hold) with what the top uses in flat timing: the arrival at an input
and the required time at an output, against the clock at the port's
reference register. Each group's worst port, in ps (budget less use on the
setup side, use on the hold side, where the budget is 0):

===============  =================================  ===================================  ===============================
group            func SS setup                      shift SS setup                       func FF hold
===============  =================================  ===================================  ===============================
outer ``lbl_``   ``lbl_valid``, 340.1, +482.9       ``lbl_valid``, 359.9, +3,640.1       ``lbl_label[59]``, +22.6
outer ``rel_``   ``rel2_valid``, 285.5, +537.5      ``rel2_valid``, 266.7, +3,733.3      ``rel3_valid``, +72.2
outer ``scan_``  ``scan_in``, 705.1, +117.9         ``scan_in``, 4,117.5, -117.5         ``scan_out``, +48.7
row ``cfg_``     ``cfg_weight[24]``, 480.5, +342.5  ``cfg_weight[24]``, 459.2, +3,540.8  ``cfg_weight[25]``, +47.0
row ``cw_``      ``cw_valid``, 469.6, +353.4        ``cw_valid``, 491.5, +3,508.5        ``cw_ready``, +23.1
row ``lbl_``     ``lbl_valid``, 470.2, +352.8       ``lbl_valid``, 449.7, +3,550.3       ``lbl_label[5]``, +41.4
row ``llr_``     ``llr_data[143]``, 561.0, +262.0   ``llr_data[143]``, 540.5, +3,459.5   ``llr_data[63]``, +47.4
row ``rel_``     ``rel_second[1]``, 348.6, +474.4   ``rel_second[1]``, 370.5, +3,629.5   ``rel_row[2]``, +50.5
row ``scan_``    ``scan_in``, 692.8, +130.2         ``scan_in``, 4,103.6, -103.6         ``scan_in`` of ``u_row1``, -4.5
row ``seq_``     ``seq_start``, 294.9, +528.1       ``seq_start``, 274.4, +3,725.6       ``seq_level[0]``, +49.0
===============  =================================  ===================================  ===============================

The run lists 12 misses. Ten are in shift. Nine are partition scan
inputs: the top's own ``scan_in`` ports already take 4 ns outside the
block, the same as each partition's budget, so the top's wire to a
partition's ``scan_in`` exceeds it (by 6.0 to 117.5 ps). The tenth is
``u_row1/scan_out``, which uses 4,004.8 ps at FF. Flat timing of these paths has about 5.5 ns of setup slack at a 10
ns shift period. The other two are ``u_row1/scan_in`` at FF, whose data
reaches the pin 4.5 ps (func) and 4.4 ps (shift) ahead of the partition's
reference clock, where the partition assumed 0; flat hold on those paths
is met. ``cw_row[4:0]`` is left open at the top, and 13 pins are held
constant in each mode.

Open items that matter to integration:

- ``make handoff`` gives the design after the late ECO and its hold stage:
  the ECO row (its list selector saturates the candidate metric at 255 and
  keeps test pattern 0 ahead on equal metrics, as the interface
  description says), the outer partition, and the top with the ECO row in
  its four places, as release 1.1 (README, section "Status").
- The top's nets into the row partitions leave 332 input pins over the
  320 ps transition limit in flat timing (above); the top needs buffering
  on those nets or a transition limit on the partition inputs in its
  constraints. A trial top with the kit's 320 ps as a limit on every pin
  of its level left none over at global route; it is not routed or signed
  off (run record "Top: a transition limit on the partitions' input
  pins").
- The partition models are optimistic by up to 246 ps of setup at the row
  inputs (above). Chip-level timing should use flat timing for the row
  inputs, or derate them.
- Six ``out_flip_w`` flops inside the ECO row keep 8.1 to 10.0 ps of hold at
  FF, under the flow's 10 ps margin: a delay cell there costs setup on the
  row's worst path beside them.
- SRAM paths rest on the macros' abstract views (above), and the IR
  figures on the bump map of the top's sign-off configuration.
