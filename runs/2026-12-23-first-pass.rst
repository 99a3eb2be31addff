First pass through clock tree and routing
=========================================

We took both partitions and the top from placement on through the clock
tree, global and detailed routing. This record keeps the runs that changed
the flow, in order, with the tool's own lines. Slack is the flow's own
figure at SS with 5% OCV and 35 ps setup uncertainty, unless a line says
sign-off.

scan_en at speed after the tree (gcd_outer, cts-a)
--------------------------------------------------

The first tree of ``gcd_outer`` sent the whole setup repair after the flow's
``scan_en`` paths, which end on the clock gates' SE pins::

   Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
      0*| ... | -135.193 |    -9041.7 |   -14639.1 |    644 | u_key_equation/u_high_gate.u_icg/SE
    230*| ... |  -49.869 |    -8956.4 |    -7121.6 |    644 | u_key_equation/u_high_gate.u_icg/SE

A clock gate sits near the root of the tree, so its clock comes early, and
``scan_en`` reaches it from a port with 70% of the cycle outside. Sign-off
holds ``scan_en`` at one value in each mode, and it changes only between
100 MHz shift cycles, so none of these are real paths. The flow mode of each
SDC now gives ``scan_en`` a multicycle path of eight core cycles (9.4 ns)
and keeps its hold check. A false path in its place left 6,613 endpoints
unconstrained in ``gcd_row``, and the placement check stopped the run on
them.

At the top the same net also reaches the ring's flops, and the clk to
``rr_clk`` bound of one core cycle took precedence over the multicycle path
(-518 ps after global routing, on ``u_ring.u_core_reset_sync.stage1/SE``).
The top's SDC now bounds ``scan_en`` to ``rr_clk`` at eight core cycles in
the flow mode. That line came after the top run below and is not in it.

SRAM clocks on the register tree (gcd_outer, cts-b)
---------------------------------------------------

The SRAM clock pins come off the tree before it is built and join a leaf
after it. The first version picked a leaf by name and hung a label SRAM on
a gated leaf (``clknet_3_6__leaf_u_syndrome/feed_clk``), which would have
stopped its clock with that gate. The hook now walks the SRAM's own clock
net through buffers only, and the SRAMs land on ``clknet_leaf_0_clk_regs``
and ``clknet_leaf_41_clk_regs``.

Hold buffers (gcd_row, cts-a and cts-b)
---------------------------------------

With buffers alone, hold repair after the tree of ``gcd_row`` ran out::

   final |  0 |  8802 |  0 |  +8.4% | -52.977 | -4491.026 | u_store/u_bank0/u_macro/wd_in[21]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.

Most of the 3,542 endpoints are scan links and SRAM inputs, which need 50
ps of hold. With the kit's HB delay cells freed for that repair (the
platform bars them with the other ``xp`` cells), the same tree met hold
with 1,492 cells, and ``gcd_outer`` with 1,640 instead of 3,403.

============  =============  ===========  =========
level         hold cells     area added   hold WNS
============  =============  ===========  =========
gcd_row       8,802 (stop)   +8.4%        -53 ps
gcd_row       1,492          +5.7%        met
gcd_outer     3,403          +5.7%        met
gcd_outer     1,640          +3.9%        met
============  =============  ===========  =========

Routing of gcd_row (grt-a, grt-b, route-a)
------------------------------------------

With the platform's 25% layer reserve, global routing of ``gcd_row``
overflowed by one or two tracks in 928 gcells after 30 extra iterations,
in a band south of the LLR banks. We lowered the reserve to 15% for this
partition (grt-b), which routed with no overflow::

   M2   337172  135362  40.15%
   M3   460442  293041  63.64%
   M5   365885  179408  49.03%
   Total  1773695  758845  42.78%   0 / 0 / 0

Timing after its repair was +7 ps setup and -2.7 ps hold. Detailed routing
(route-a) then ended its first pass with 39,072 violations, against 9,079
in ``gcd_outer``, spread over every layer::

   Viol/Layer     M2     M3     M4     M5
   Short        3143   2487    809    627
   eolKeepOut   8880   3455   2276    708
   Metal Spacing 983   3031    583    401

The lower reserve had only moved the overflow from global to detailed
routing. Its second pass would have taken well over an hour at eight
threads, so we stopped it. The congestion sits where every north-south
route of the east half passes the south corner of the bank stack (vertical
overflow at x 30 to 50 um, y 80 to 100 um).

Run grt-c was to hold cells to 40% in that corner by a partial placement
blockage (x 21 to 57 um, y 59 to 94 um), with the platform's 25% reserve
again, and be judged at global routing. It stopped in detailed placement::

   TAP_TAPCELL_ROW_330_2_1705 ... TAP_TAPCELL_ROW_344_2_1719
   [ERROR DPL-0033] detailed placement checks failed.

The failing cells are the rows' tap cells at x = 46.2 um, which the
blockage covers, as it would cover an endcap. The screen has to leave the
tap columns free, or be made another way; grt-c is not in the committed
flow, which keeps the 15% reserve of grt-b.

Run grt-d put the bank stack at mid-height on the west edge instead of the
north corner, so that the lanes would reach its pins from both sides, and
kept the platform's 25% reserve. It was worse: at the 25th extra iteration
8,644 gcells overflowed (22,583 tracks in all) against 928 in grt-a, and we
stopped it. With the stack in the middle, the lanes' operand buses have to
cross between the north and south parts of the east half on 63 um of
width along the whole stack. It is not in the committed flow.

=======  ==========================  =======  ==================  =================
run      change                      reserve  overflow (gcells)   detailed route
=======  ==========================  =======  ==================  =================
grt-a    as placed                   25%      928 after 30 iter.  not started
grt-b    as placed                   15%      0                   39,072 after pass 1
grt-c    40% screen at bank corner   25%      placement failed    --
grt-d    bank stack at mid-height    25%      8,644 at iter. 25   not started
=======  ==========================  =======  ==================  =================

gcd_outer to GDS and sign-off
-----------------------------

Detailed routing of ``gcd_outer`` took four passes at four threads (9,079,
1,653, 1,294 and then 1 violation) and left one M4 spacing marker at the
pin edge of a label SRAM::

   violation type: Metal Spacing
      srcs: net:best_read_data\[0\] inst:u_label_store/u_second_store/u_macro
      bbox = (17.2360, 70.9920) - (17.2600, 71.0400) on Layer M4

Its full sign-off run (``signoff run signoff/gcd_outer.toml --record``)
passed 24 checks and failed three, now listed in ``signoff/pending``::

   FAIL  structure  unread_input: rel0_row[3], rel0_row[4], rel1_row[3], ...
   FAIL  electrical port_buffers: scan_out
   FAIL  routing    rules/Metal_Spacing/M4: 1 ... at 17.248 71.016 um

=========================  ================================
figure                     sign-off, gcd_outer
=========================  ================================
setup slack                +17.5 ps (every mode and corner)
hold slack                 +5.4 ps
IR drop, VDD               0.49% (its share is 1%)
power                      10.8 mW
cell area                  3,752 um2 in 7,632 um2 of core
SLVT                       110 of 25,685 cells, 0.43%
scan shift                 3,108 flops, passes
=========================  ================================

DRC, LVS, gate-level simulation, equivalence, coverage and mutants passed.

The top, first sign-off run
---------------------------

The top was routed against the partitions' early views and routed clean
(0 violations after three passes), but its GDS merge stopped because the
top's configuration did not name the partitions' GDS, and ``gcd_row`` has
none. Its sign-off run is therefore incomplete. The failures it did show
are listed in ``signoff/pending``:

- crossings: the entries name the RTL's registers, and the netlist's
  names differ (``u_regs.ring_acknowledge``, ``u_ring.request``); the ring
  write enables take ``u_ring.field_q`` with no gate that follows from a
  listed synchronizer.
- slack: setup -119 ps from ``scan_in[0]`` to ``u_row0/scan_in`` (func, SS,
  a scan port timed at speed), and hold -45 ps at FF in 240 endpoints of the
  top's own registers (worst in ``u_egress``).
- clocks: clock slew up to 354 ps at TT on the read merge's registers (60 ps
  allowed) and port-register skew up to 94 ps against 59 ps.
- electrical: slew up to 0.445 ns at clock-gate enables of the label
  stations (0.32 ns allowed), and ``scan_out[5]`` and ``scan_out[7]`` with no
  port buffer.

What was not run
----------------

The partitions' views for the top come from their globally routed
databases (``ABSTRACT_STAGE=5_1_grt``), since ``gcd_row`` has no detailed
route. ``gcd_row`` has no GDS and no sign-off run. Flat timing
(``make flat-timing``) needs every level's full sign-off run and was not
run. The scan shift simulation ran on the final netlist of ``gcd_outer``
only. No ECO stage exists yet.
