First placements
================

Both partitions were taken through detailed placement at 1.176 ns from the
flow's own synthesis, with scan flops swapped in after the floorplan, the
scripted outlines at 56% utilization, and the macro and pin placement of
the plan. Timing is the flow's, at SS with 5% OCV and 35 ps of setup
uncertainty, with ideal clocks.

gcd_row
-------

The first global placement reported a timing-driven worst slack of -823 ps
before repair. The worst path after repair ran from lane 0's
``mag_ctx`` register through the row control's context select into every
lane's magnitude lookup::

   g_lane[0].u_lane/mag_ctx[1]$_DFF_P_/QN      75.4
   u_ctrl/u_context/_1617_/Y (NAND2x2)        232.4
   u_ctrl/u_context/place3034/Y (BUFx24)       303.3   fanout 69
   ...
   g_lane[0].u_lane/out_flip_w[35]$_DFF_P_/D   1022.3   slack +94.8

That path is the one the lane contract warned about: one context tag
selects a 256-bit magnitude row for four lanes in the same cycle. It still
meets the period after placement, with +81 ps in the second run, and it is
the first candidate for a register if routing takes the margin.

The rest of the misses were ``scan_en`` paths (922 endpoints, worst -33
ps), which the flow times at the functional period on purpose. Sign-off's
``func`` mode holds ``scan_en`` at 0 and its ``shift`` mode runs at 10 ns,
so they are not functional paths.

=====================  =========  =========  =========
figure                 place-a    place-b    place-c
=====================  =========  =========  =========
WNS register to reg.   +67 ps     +81 ps     +59 ps
WNS scan_en group      -25 ps     -33 ps     -53 ps
TNS scan_en group      -11.7 ns   -5.8 ns    -15.5 ns
utilization            --         54.8%      54.8%
=====================  =========  =========  =========

Place-c is the RTL as committed (the choice record written at constant
offsets) with the reworked scan stitch, and its database gives the top's
abstract. Its worst register path is again in a lane's flip weights, +59
ps.

The floorplan check (``scripts/check_floorplan.py gcd_row``) passes on
place-b: 6,532 scan flops and no plain flop, both banks mirrored flush with
the west edge with their pins east and 0 cells in the keep-out, 551 pins on
the east edge in groups, routing M2 to M6, supply pins on M6.

gcd_outer
---------

The outer partition met timing at its first placement: +258 ps register to
register, +24 ps on the worst ``scan_en`` path, utilization 54.8%. The rerun
with the reworked scan stitch gave +240 ps and +21 ps. Its
worst register path runs in the key equation's window registers.

garonne_gcd
-----------

The top was placed with the partitions' abstracts from their placed
databases, the column R0, R1, outer, R2, R3 on the west side with 5 um
channels under blockages, and the stash SRAMs in the north band.
Register-to-register timing met in both runs (+204 ps, then +195 ps). The
first run missed by 451 ps at ``scan_out[6]``, whose chain ended far from
its east-edge pin, and ``scan_out`` is timed at 590 ps in ``func`` by the
specification. The second run stitched the top's chains to end next to
their pins, and every output then met (worst ``hs_valid``, +49 ps). The
remaining misses are ``scan_en`` paths (886 endpoints, worst -173 ps),
timed by the flow only; the fanout tree from the east-edge pin to the
north band is the longest.

The floorplan check passes on the top: four channels of 5.0 um with no
cells, partitions and SRAMs where the plan puts them.

Not run
-------

Clock trees, routing and every check after them; hold at FF; SLVT share.
