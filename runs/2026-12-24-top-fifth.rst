Top, fifth layout: egress reset path, clock stubs, port reference, grid
=======================================================================

The fifth top layout was built from synthesis in the clean build folder of
the fourth, on the same partition views (fifth row layout, fourth outer
layout), by the flow at commit ``4ea9846``. Its routing ECO ran at commit
``1cea124``; the routing step's later change (a restart after DRT-1231)
acts only when the router stops with that message, which this run did not,
so the final stage was started on that ECO's database (``make
garonne_gcd-final -o`` on the new ECO stamp). A clean rebuild redoes it.
Each part below gives the fourth layout's lines, the cause and the fix.

Egress reset register and ``hs_valid``
--------------------------------------

The fourth layout's sign-off read -49.9 ps at the ``hs_valid`` output at SS.
The kept register ``u_egress.unit_rst_n`` gates the output in the same cycle
(``hs_valid = head_valid_q & unit_rst_n``), and global placement had put it
at y = 471 um among the egress's codeword counters, which it also resets.
The egress is spread over the column (421 registers: the word queue at the
south edge, the row register at y = 114 to 157 um, the counters near the
register file), so the placer's pull on the register came from its many
loads in the north.

The top now has a placement hook of its own
(``flow/garonne_gcd/post_global_place.tcl``). It moves the register beside
the gate that drives the port, and detailed placement legalizes it there.
Moved alone, the register still reached the gate through three buffers
that global placement had put by its old loads, and global route read::

   -71.087 ps  hs_valid   (repair_timing at global route, 6 endpoints)

so the hook also gives the gate the register's output to itself and puts
every other load behind a BUFx4 beside the register. At global route the
path then read +212.7 ps.

Clock stubs of the added leaf buffers
-------------------------------------

The common hook cuts wide leaves into parts and hangs each new buffer on the
net that drove the leaf's buffer. That net can end far from the part. In the
fourth layout ``clknet_3_2_1_clk_regs`` ran from y = 191 um down to 88 um to
reach such buffers, and at FF the egress's ``clkbuf_split_34`` took 65.5 ps
(its siblings 13 ps)::

   0.4595  ^ clkbuf_3_2_1_clk_regs/Y
   0.5250  ^ clkbuf_split_34/Y
   0.5251  ^ u_egress.skid_valid_q$_SDFF_PN0_/CLK

The top's own hook now moves each added buffer to the net whose driver is
nearest among the nets of the same clock source, the same number of buffers
from it and the same side of the balancing delay chain, when that saves more
than 30 um. In this layout 13 buffers moved, for example::

   post_cts: clkbuf_split_43 from clknet_3_3_1_clk_regs (122.7 um) to clknet_3_2_1_clk_regs (4.4 um)
   post_cts: clkbuf_split_74 from clknet_3_3_1_clk_regs (136.4 um) to clknet_3_2_1_clk_regs (18.1 um)

Others still hang 70 to 120 um from their new driver, since the tree's
third level has few nets near them (the stash SRAMs' buffers among them).

Port reference register and hold at ``hs_ready``
------------------------------------------------

The fourth layout's routing ECO read hold +9.7 ps and sign-off -12.7 ps at
FF on the same path. The written SDC that the ECO loaded kept the reference
register of the port budgets that the SDC had picked after the tree, on
estimated parasitics (``u_bcast.g_row[0].g_far.done_q``), while sign-off
picks the register nearest the mean on extracted parasitics
(``u_egress.next_row_q[3]`` at FF). The routing ECO and its last step now
load the synthesis SDC, read the extracted parasitics, source the level's
SDC with the tree built and read the parasitics again, so the reference is
picked as at sign-off.

Routing ECO cells and slew
--------------------------

The fourth layout left 22 pins over the 320 ps slew limit at SS, on nets of
200 to 310 um such as the rows' broadcast data (``row_llr_data[545]`` from an
INVx3). Extraction read up to 35% more slew than the placement estimate, so
the top repairs with a slew margin of 40% (``SLEW_MARGIN``), and the routing
ECO repairs slew and capacitance on extracted parasitics with a margin of
10%. A first ECO with the placement's 40% repaired 596 pins (490 buffers)
for one over the limit, and was stopped. The ECO session also had not read
the flow's cell list, so its repair took an RVT delay cell as a wire buffer::

   21.45  381.36  147.45  v wire8922/Y (HB1xp67_ASAP7_75t_R)

and the worst setup after that ECO read -46.9 ps. ECO sessions now set the
flow's ``DONT_USE_CELLS``. The ECO that stands repaired 8 slew pins (7
buffers) and hold with 38 buffers::

   eco: before, worst setup -13.8 ps, hold -10.1 ps, 1 slew and 0 capacitance misses
   eco: 45 cells added, 89 nets with new guides
   route_nets: 2499 nets routed, 196 neighbours moved, 0 violations
   eco: after the ECO: setup 2.7 ps, hold 4.3 ps

The routing step kept the nets beside the change as routed wires, which the
router may move, and held only those beyond as special wires (the fourth
layout's 7 M3 corner-spacing markers lay between new routes and held
wires). Its detailed routing took four passes (5,152, 709, 643, then 0).

Power grid
----------

The fourth layout read 2.60% of drop on VDD at the row partitions' pins.
From its current file, the loss (current squared times the straps'
resistance) was 0.91 mW in M8, 0.88 mW in the partitions' M6 pins, 0.39 mW
in M9 and 0.18 mW in M7, and the largest drop along one strap segment was
6.0 mV on M9, which carries the current 25 um along each strap from the
bumps. M8 and M9 now have straps of 2 um, the deck's widest, every 5.4 um
instead of 1.6 um every 21.6 um. The bump sites are those of the fourth
layout (two columns, one pad every 25 um, 16 um pads); each pad now covers
three straps of its net, so ``make bumps`` gives three times the feed
points (225 a rail).

Results
-------

Full sign-off of this layout (``signoff run signoff/garonne_gcd.toml
--record``, ``build/signoff-full/garonne_gcd``), on the partitions' final
views::

   SIGNOFF FAIL garonne_gcd (not signed off): 23 passed; failed: ir, slack,
   electrical; open: routing, drc, clocks

The three failures are pending rows with nothing left under them (the run
read the pending list of the fourth layout), so slack, electrical and IR
pass; their rows are removed.

=========================  ===============================  ===============================
item                       fourth layout                    fifth layout
=========================  ===============================  ===============================
setup at SS (func)         -49.9 ps at ``hs_valid``         +2.7 ps
hold at FF (func)          -12.7 ps, 13 endpoints           +4.3 ps
slew pins at SS            22, worst 346 ps                 none
clock slew at TT           met                              28.9 ps
port skew at SS            70.3 ps, 11 of 175 over          79.5 ps, 47 of 175 over
IR drop, VDD and VSS       2.60%, 2.69%                     0.98%, 0.97%
routing and DRC            7 corner-spacing markers         36 (routing), 33 (DRC)
placed cells               --                               14,382
flat timing, func SS       -49.8 ps setup, -4.5 ps hold     +2.7 ps, +22.3 ps
flat timing, func FF       -12.7 ps hold                    +235.8 ps, +2.6 ps
flat timing, shift         met                              SS +846.0 / +20.8, FF +979.0 / +9.2
=========================  ===============================  ===============================

Flat timing is ``make flat-timing`` on this run and the partitions' runs
(``runs/flat/fifth-pass``). The SLVT share of the final netlist is 0.83%
(119 of 14,382 cells, ``scripts/check_slvt.py garonne_gcd``).

Still open:

- Port skew. The read merge's port registers arrive up to 79.5 ps after
  the mean (``u_merge.word_data_q[63]`` at 0.698 ns, mean 0.619 ns at SS).
  Their leaves hang under ``clknet_3_4_1_clk_regs``, which took enough of the
  moved buffers to drive 17 loads over 118 um (driver at x = 120.7 um,
  y = 582.7 um), so everything under it arrives late. The moves helped the
  egress and hurt the north band. The next layout should bound what a
  move may add to a net (its span and load) or give the far parts a buffer
  of their own at their depth.
- Corner spacing. Every one of the 36 markers lies between a net that the
  routing ECO routed or moved and one that it did not (checked by name
  against ``5_4_eco_routed_nets.txt``). The ECO's detailed routing runs in a
  scratch copy read from DEF and does not keep corner-to-corner spacing to
  wires that it did not route in that run. The previous method, every
  other net held, left 7 such markers. The stock in-database ECO route, or
  a repair pass of the detailed router on the final database, is next.

Not run on this layout: the four-state run and the label loop (both are
RTL runs and did not change). The top's hand-off views were written
(``make handoff-garonne_gcd``, started with ``-o`` on the new ECO stamp as
above).
