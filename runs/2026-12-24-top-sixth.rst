Top, sixth layout: short clock-buffer moves and a full routing ECO
===================================================================

The build machine was replaced before this run, so every level was built
again from committed files in an empty build folder, at commit ``322e3ac``
(flow as at ``00499b5``). The partitions came out as before: the full
sign-off runs of ``gcd_row`` and ``gcd_outer`` read the same figures as
their earlier runs (setup +12.0 ps and +55.4 ps, hold +7.3 ps and
+8.3 ps) and give SIGNOFF PASS, and their route pictures are unchanged.
The top was then built on their final views, with the two fixes that the
fifth layout's record asked for.

Clock-buffer moves
------------------

The top's clock hook now moves an added leaf buffer to a nearer net of its
depth only if the new driver lies within 30 um. Four buffers moved, all to
nets within 30 um::

   post_cts: clkbuf_split_43 from clknet_3_3_1_clk_regs (122.7 um) to clknet_3_2_1_clk_regs (4.4 um)
   post_cts: clkbuf_split_70 from clknet_3_7_1_clk_regs (59.1 um) to clknet_3_4_1_clk_regs (28.8 um)
   post_cts: clkbuf_split_74 from clknet_3_3_1_clk_regs (136.4 um) to clknet_3_2_1_clk_regs (18.1 um)
   post_cts: clkbuf_split_80 from clknet_leaf_1_clk (62.2 um) to delaynet_0_clk (27.8 um)

Port skew at SS fell from 79.5 ps (47 of 175 port registers over) to
68.3 ps (23 over). It still misses the 58.8 ps allowed at SS and TT.

Routing ECO
-----------

With ``ECO_REROUTE_ALL_garonne_gcd`` set, the top's routing ECO destroys
every signal net's wires and routes all of them again from their guides,
so no wire is held in the scratch copy and the router checks every rule
against every wire. The step read::

   route_nets: 15362 nets to route (0 of them over new cells), 0 routed nets in their region, 0 nets held as special wires
   [INFO DRT-0199]   Number of violations = 4968.  (then 700, 420, 12, 1, 0)
   route_nets: 15362 nets routed, 0 neighbours moved, 0 violations
   eco: after the ECO: setup 14.3 ps, hold 5.7 ps

Six passes took about 40 minutes at 6 threads. The 36 corner-spacing
markers of the fifth layout are gone: sign-off's routing check reads no
violation, and its DRC deck no marker outside the stock classes.

Results
-------

Full sign-off (``signoff run signoff/garonne_gcd.toml --record``)::

   SIGNOFF FAIL garonne_gcd (not signed off): 26 passed; failed: routing, drc; open: clocks

Routing and DRC fail only because their pending rows had nothing left
under them ("remove the row"). Those rows are removed, so the clocks row is
the top's only open item.

=========================  ===============================  ===============================
item                       fifth layout                     sixth layout
=========================  ===============================  ===============================
setup at SS (func)         +2.7 ps                          +7.1 ps
hold at FF (func)          +4.3 ps                          +5.7 ps
slew pins                  none                             none (worst 296 ps at SS)
clock slew at TT           28.9 ps                          28.4 ps
port skew at SS            79.5 ps, 47 of 175 over          68.3 ps, 23 of 175 over
port skew at TT, FF        --                               60.9 ps (23 over), 56.3 ps (met)
IR drop, VDD and VSS       0.98%, 0.97%                     0.93%, 0.92%
routing and DRC            36 (routing), 33 (DRC)           0, 0
placed cells               14,382                           14,336
flat timing, func SS       +2.7 ps, +22.3 ps                +6.7 ps, +16.2 ps
flat timing, func FF       +235.8 ps, +2.6 ps               +252.8 ps, +3.4 ps
flat timing, shift         SS +846.0 / +20.8, FF +979.0     SS +847.1 / +14.3, FF +979.2 / +9.2
=========================  ===============================  ===============================

Flat timing is ``make flat-timing`` on this run and the partitions' runs
(``runs/flat/sixth-pass``). On this layout's final netlists the SLVT share
is 0.80% at the top (114 of 14,336 cells), scan shift passes at every level
(31,418 of 31,418 flops on a chain at the top) and the floorplan check
passes at every level. ``make clock-tree`` gives the top's registers 597.0
to 696.5 ps at SS without derates (mean 630.6 ps).

Port skew: the cause
--------------------

All 23 misses are read merge registers (``u_merge.word_data_q``) on one
net, ``net6626``, and they are the only registers there. Read from the
database::

   wire6627 BUFx16f_ASAP7_75t_SL at (56.8, 626.1) in=clknet_4_11__leaf_clk_regs (1 load, driver clkbuf_4_11__f_clk_regs at (141.6, 570.2)) out=net6626

The tree put the leaf's buffer ``clkbuf_4_11__f_clk_regs`` beside its
parent driver, 141 um from the registers, and the tree's own net repair
then added the repeater ``wire6627`` beside them. Those registers sit one
stage deeper than the rest of the north-west corner, whose split leaves
hang directly from ``clknet_3_5_1_clk_regs``. Without derates they arrive
at 696 ps, the corner's other word registers at 650 to 681 ps. The fix for
the next layout takes such repeaters out: where a tree buffer drives only a
repeater, the buffer moves to the repeater's place and drives its
registers itself, so those registers keep the depth of their neighbours
(``collapse_leaf_repeaters`` in the top's clock hook).

Not run on this layout: the four-state run and the label loop (RTL runs,
unchanged), and the hand-off views (``make handoff-garonne_gcd``), which
the next layout will rewrite.
