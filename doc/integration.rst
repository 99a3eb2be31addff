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
