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

The figures below come from the release run of release 1.0 (run record
"Release 1.0: the release run from a clean checkout", commit ``e091ca0``):
its sign-off runs with ``--release`` (top, seventh layout, with the late
ECO's row in its four places and with the frozen row; ``gcd_row``, fifth
layout, and its ECO variant; ``gcd_outer``, fourth; all SIGNOFF PASS) and
flat timing of the whole hierarchy on those runs. The top's figures are
the same with the frozen and with the ECO rows unless the table says
otherwise. Paths into and out of the SRAM
macros are timed on the macros' abstract views, some of them typical only,
so those figures are estimates.

=====  ======  =============  ============  ===========================================
mode   corner  top setup      top hold      flat (setup, hold)
=====  ======  =============  ============  ===========================================
func   SS      +13.5 ps       +20.0 ps      +12.0 ps, +20.0 ps (ECO rows +11.5, +19.2)
func   TT      +190.1 ps      +17.5 ps      not run
func   FF      +265.5 ps      +10.2 ps      +265.6 ps, +3.4 ps (ECO rows +1.6 ps)
shift  SS      +631.4 ps      +20.0 ps      +847.6 ps, +18.4 ps
shift  FF      +881.0 ps      +10.2 ps      +979.9 ps, +9.2 ps
=====  ======  =============  ============  ===========================================

Inside the partitions the worst slack is +12.0 ps setup and +7.3 ps hold
(``gcd_row``), +11.5 ps and +1.6 ps (``gcd_row`` after the late ECO, the
hand-off's row) and +55.4 ps and +8.3 ps (``gcd_outer``). Hold inside a
partition reads a few ps worse in flat timing than alone, which the flow's
10 ps hold margin covers.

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

Open items that matter to integration:

- Release 1.0 is signed off: the release run rebuilt every level and the
  late ECO from a clean checkout and passed every item. ``make handoff``
  gives the design after the ECO: the ECO row (its list selector saturates
  the candidate metric at 255 and keeps test pattern 0 ahead on equal
  metrics, as the interface description says), the outer partition, and
  the top with the ECO row in its four places.
- The ECO row's hold margin, +1.6 ps at FF inside the row (in its own
  sign-off and in flat timing), is the thinnest figure of the design: a
  hold path inside a row partition that a different parasitic view or a
  derate at integration makes worse by 2 ps misses.
- SRAM paths rest on the macros' abstract views (above), and the IR
  figures on the bump map of the top's sign-off configuration.
