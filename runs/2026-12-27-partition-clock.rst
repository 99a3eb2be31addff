Top: the partitions' clock pins and the port registers' clock
===============================================================

The first build under the derated SRAM checks (run record "Constraints:
the SRAM views' checks derated") left two misses: the top's port-register
skew (``u_egress.fail_q[0]``, 75.1 ps after the mean at SS against 58.8
ps) and flat hold at FF in func mode (-14.9 ps, all ten worst endpoints in
``u_row1``). This record covers the diagnosis of both on a second build of
the same commit, the two steps added to the top's tree hook (commit
``b5fb581``), and the first top built with them.

Builds
------

Build a: ``make -j4 signoff`` at commit ``485c47f`` (the constraints of
``5c19405``) in a fresh clone with an empty build folder, started at
02:44 UTC on 2026-12-27, to rebuild the databases of the earlier build,
which the machine no longer held. ``gcd_row`` came out the same as in that
build (its worst hold path, ``u_store/half0[160]`` to
``fill_data[103]/SI``, at +2.52 ps at FF on the flow's final netlist and
parasitics, as sign-off read it there), and so did its sign-off::

   SIGNOFF PASS gcd_row: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gcd_outer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its top was stopped at its floorplan (04:47), since the same top would
have been built again, and the run was stopped at 05:58 once the late
ECO's first routing round had ended (trial eco-p below starts from it).

Stage times of build a (UTC), on the same kind of machine as the build
of ``5c19405``:

==================================  ========  ===========================
stage                               done at   note
==================================  ========  ===========================
``gcd_row`` through global route    03:10     26 minutes
``gcd_row`` detailed route          04:15     65 minutes
``gcd_row`` final, abstract         04:22
``gcd_outer`` detailed route        04:43     105 minutes
ECO patch, frozen markers           04:19
ECO first round                     05:58     99 minutes (its routing
                                              83), beside the outer's
                                              route and the top's
==================================  ========  ===========================

Peaks (``build/memory``): ``gcd_row`` route 15.9 GB, ``gcd_outer`` route
9.6 GB, ECO first round 13.9 GB, sign-off of ``gcd_row`` 17.8 GB (15
minutes) and of ``gcd_outer`` 15.8 GB (12 minutes).

Flat hold in ``u_row1``
-----------------------

Flat timing (``scripts/flat_timing.tcl``, func mode, FF) on build a's
row and outer final netlists and parasitics, with the top of the tree
stage of build b (below, before its new steps were added: the same top
as build ``5c19405``'s at that stage), read the top's parasitics as the
placement estimate (``estimate_parasitics -placement``). The worst hold
endpoints are the scan links of ``u_row1``, ``fill_data[103]/SI`` at
-2.42 ps (-8.83 ps in the build of ``5c19405`` after routing). The path::

   clkbuf_leaf_0_clk/Y (BUFx12)          163.09   top leaf buffer
   u_row1/clkbuf_0_clk/A      130.43 slew  38.89 wire  201.98
   ...                                   launch branch
   clkbuf_leaf_0_clk/Y (BUFx12)          183.74
   u_row1/delaybuf_23_clk/A   127.30 slew  41.80 wire  225.54
   ...                                   capture branch
   clock reconvergence pessimism  -20.65

The row's clock net divides at its pin: the row's root buffer
``clkbuf_0_clk`` and the first of its delay chain, ``delaybuf_23_clk``,
hang on the same net. In flat timing that net begins at the top's leaf
buffer, so the common point of the two halves of the row's tree is that
buffer's output, and the 39 to 42 ps of top wire up to ``u_row1`` are
derated apart for launch and capture; the 130 ps edge also slows the row's
first stage (27 ps in each buffer against about 15 ps). The row alone is
timed with a sharp edge at its pin. The other rows: ``u_row0`` hangs on
``delaybuf_18_clk`` with 4 to 5 ps of wire and 16 to 21 ps of slew, and
``u_row2`` and ``u_row3`` share ``clkbuf_leaf_8_clk`` (19 to 22 ps of
wire, 63 to 74 ps of slew). The port paths into ``u_row1`` that flat
timing missed in the build of ``5c19405`` (``scan_in[1]`` to
``scale_weight[9]/SI``, ``reset_n/D``) end behind the same first stage;
the row's timing view, written with a sharp edge at its clock pin, cannot
show its slowing there (a reading, not traced path by path).

The mend, in ``flow/garonne_gcd/post_cts.tcl``: each partition's clock
pin gets a BUFx12 of its own beside the pin, on the net that reaches it,
so that the long wire ends at a pin that the two halves of the partition's
tree share and the partition sees the edge that its own sign-off assumes.
On the same tree-stage database, with the five buffers added and placed
in a scratch session, flat hold at FF reads ``fill_data[103]/SI`` at
+4.45 to +4.48 ps in all four rows, the worst of the hierarchy (-2.42 ps
in ``u_row1`` without them).

Port registers' clock
---------------------

The tree builder balances a gated branch by a chain of delay buffers ahead
of its gate, and builds a tree under the gate however few its sinks. The
second step measures the port registers' clock arrival as the SDC's port
budgets measure it (``::clock_arrival`` of the sign-off's SDC helper: the
mean of the level's registers, midway between early and late, at each
corner) on placement parasitics, and while a port register stands later
than half the limit (29.4 ps) at some corner, takes out the delay buffer
nearest to it on its clock path whose output drives that path alone,
provided the register then stays within half the limit at every corner.
Early registers are reported only. Registers on port paths are those that
``get_fanout`` of each input and ``get_fanin`` of each output reach,
without the clocks and ``scan_en`` (held at 0 in sign-off's func mode):
202 at the top. On the row's final database, where sign-off read the
port skew as 35.9 ps, the step reads the earliest port register at
-36.4 ps (``g_lane[2].u_lane/scale_weight[9]``).

At the top's tree (build b)::

   post_cts: delaybuf_74_clk taken out for port register u_merge.word_data_q[18]$_DFF_P_ at +85.6 ps from the mean
   post_cts: delaybuf_73_clk taken out for port register u_merge.word_data_q[18]$_DFF_P_ at +64.5 ps from the mean
   post_cts: delaybuf_0_clk taken out for port register u_egress.fail_q[0]$_DFF_P_ at +65.3 ps from the mean
   post_cts: delaybuf_2_clk taken out for port register u_egress.fail_q[0]$_DFF_P_ at +44.4 ps from the mean
   post_cts: delaybuf_72_clk taken out for port register u_merge.word_data_q[18]$_DFF_P_ at +45.1 ps from the mean
   post_cts: 202 port registers, 5 delay buffers taken out for clock clk (limit 58.8 ps, aim 29.4 ps)

The earliest port registers left there: ``u_core_reset_sync.stage1`` at
-52.9 ps, ``u_egress.taken_fail_q`` at -49.4 ps and
``u_merge.fill_slot_q`` at -46.9 ps (placement estimate).

Build b: the top with both steps
--------------------------------

The top at commit ``b5fb581`` (a clone whose build folder took build a's
partitions and abstracts), from its floorplan (04:49) through its final
stage (07:26), at 8 threads and 6 for its routing ECO, beside the late
ECO; then its sign-off (``signoff run signoff/garonne_gcd.toml
--record``, with build a's partition sign-off reports)::

   post_cts: 5 partition clock pins buffered
   post_cts: 202 port registers, 5 delay buffers taken out for clock clk (limit 58.8 ps, aim 29.4 ps)
   eco: before, worst setup 1.4 ps, hold 6.8 ps, 0 slew and 0 capacitance misses
   eco: after the ECO: setup 1.4 ps, hold 8.2 ps
   SIGNOFF PASS garonne_gcd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================  ============  ==========  ===========  ======  ======  ===========
top                setup (ps)    hold (ps)   port skew    slew    IR      cells
=================  ============  ==========  ===========  ======  ======  ===========
build b            +0.4          +8.2        50.2 ps      40.6    0.96%   14,129
build of 5c19405   +16.3         +9.1        75.1 ps      38.3    1.05%   14,188
release 1.1        +13.5         +10.2       51.3 ps      29.5    0.92%   14,355
=================  ============  ==========  ===========  ======  ======  ===========

The port skew is met (50.2 ps at SS against 58.8 ps). Setup is met by
0.4 ps only. Its worst path is an ingress input, ``nd_data[26]`` to
``u_merge.word_data_q[26]`` (flat timing below reads the same path at
+0.39 ps): the input budget counts from the register nearest the mean
(671.2 ps at SS with the late derate), the capture register's clock
arrives at 577.7 ps with the early derate, and the path carries five
delay cells of hold repair. Three of the five delay buffers that the
balancing step took out (``delaybuf_72_clk`` to ``delaybuf_74_clk``, for
``u_merge.word_data_q[18]``) stood in the chain ahead of
``clkbuf_regs_0_clk``, which clocks 183 of the top's 2,184 registers, the
read merge's word registers among them; so those 183 moved earlier
together, about 20 ps a buffer at SS, and the ingress paths into them lost
that much setup. The latest among them after the step, at +23.9 ps
(``word_data_q[15]``, ``[18]``, ``[28]``), stand among registers at about
-4 ps under the same leaf buffer; ``word_data_q[18]`` hangs on
``clkbuf_leaf_split_1``, a buffer that the top's own hook added and hung
on ``clknet_4_11__leaf_clk_regs``, a net that also clocks registers
directly, so its registers sit one buffer deeper than those. A step that takes out only buffers whose
port registers all stand late, or that keeps added leaf buffers at their
depth, would not move the others; neither is written or run yet, and the
step is kept as built and signed off here, so that the release run
rebuilds this top.

Flat timing of build b's top (its final netlist and the flow's extracted
parasitics) with build a's partitions, and with trial eco-p's ECO row in
the four row places, in a scratch folder (``runs/flat/clock-b``; not from
sign-off's extraction):

=========================  =============  =============  ============  ============
hierarchy                  func SS setup  func FF hold   shift SS      shift FF
=========================  =============  =============  ============  ============
frozen rows                +0.4           +4.4           +636.8/+16.3  +881.2/+4.4
ECO rows (trial eco-p)     +0.4           +7.3           +636.8/+16.3  +881.2/+7.3
=========================  =============  =============  ============  ============

Hold at SS is +16.3 ps in both. Every register is clocked on both edges.
The worst hold with the frozen rows is the scan link ``fill_data[103]/SI``
in all four rows (+4.40 to +4.55 ps), against -14.9 ps (``u_row1``) in
the build of ``5c19405``; the port paths into ``u_row1`` that missed
there (``scan_in[1]`` to ``scale_weight[9]/SI``, ``reset_n/D``) are not
among the ten worst.

Trial eco-p: the late ECO's hold stage on the first round
----------------------------------------------------------

The late ECO's marker rounds were a stage of their own ahead of the hold
stage, each of the two with a routing round of the whole row and the
check over it: on this machine in the build of ``5c19405`` the marker
round took 80 minutes, and the hold stage had run 54 minutes when that run
was stopped (46 minutes in release 1.1's run, on a faster machine).
Commit ``bf0ac0d`` starts the hold stage from the first
round's database and opens its marker rounds with the check
(``ECO_FIRST_CHECK``), so that one routing round takes the delay cells'
nets and both nets of each standing marker. Trial eco-p ran it in a clone
of that commit's tree on build a's first round (``make gcd_row_eco-final``
from 05:58, 9 threads), then the ECO row's sign-off::

   hold: routed ECO row: setup 12.58 ps, hold 2.72 ps
   hold: 116 endpoints under the hold margin of 10 ps
   hold: cells added 116, start cells moved 0, nets to route 231 (0 beyond the changed ones)
   new_markers: 87 new markers, more than 0
   confirm_markers: 80 of 87 markers stand
   clean_rounds: 147 nets to route again, 74 of them kept by the ECO until now
   clean_rounds: 378 nets to route in round 0 with those of the standing markers
   clean_db: router's count 0
   new_markers: 9 new markers, more than 0
   confirm_markers: 0 of 9 markers stand
   clean_rounds: no new marker after 0 rounds
   eco: after the ECO: setup 12.1 ps, hold 9.4 ps
   SIGNOFF PASS gcd_row_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The delay cells are 109 HB1xp67 and 7 HB2xp67; none was kept for setup.
The router's count in round 0 went 1,982, 538, 519, 8, 0. Times: the
extraction and delay cells 2 minutes, the opening check 8, its
confirmation 7, the access point query 5, round 0 40 (four passes), the
closing check and confirmation 7, fill and timing 2: 71 minutes to the
stage's stamp (07:09), the final stage 4 more.

Sign-off of the ECO row (``--record``; not a release run): setup +12.1 ps
at SS, hold +9.4 ps at FF (goal +7.3 ps), port skew 36.1 ps, clock slew
27.9 ps at TT, IR 0.99%, 1,530 cells added, 729 removed, none moved, 4,653
nets rerouted (goal 5,000), 48,041 placed cells, no routing or DRC
marker.

The hold stage's checks and confirmations now run at the stage's 9
threads (commit ``2456a73``): on trial eco-p's routed row the check wrote
the same report, byte for byte, at 9 threads as at 3 (2.9 against 6
minutes; peak 12.7 GB), and the confirmation of round 1's nine markers
the same verdict in 41 seconds.

The release run's schedule
--------------------------

From the stamps of build a, build b and trial eco-p, on this machine,
counted from the run's start: the row's final at 1 h 38, the late ECO's
first round to 3 h 14, its hold stage (71 minutes, some 10 less with the
checks at 9 threads) to about 4 h 15, the ECO's final, views and the top
with the ECO rows to about 4 h 30, the ECO row's sign-off (10 minutes)
and the top's with the ECO rows (about 30) to about 5 h 10, and the three
lanes after them (flat timing and clock reports of the ECO hierarchy,
hand-off check, budget use) some 15 to 20 minutes: about 5 h 30 in all,
against some 7 hours for the schedule of the build of ``5c19405``. The
frozen top (through the outer partition's abstract at 2 h 03, its route,
routing ECO and sign-off) ends about 4 h 30, off the longest chain. This
is an estimate from parts that ran in three trees; the whole has not run
as one.

Not run
-------

The top with the ECO rows (``garonne_gcd_eco``), its sign-off, the
hand-off views and their check, the budget tables, the clock tree
reports, scan shift and the other release items were not run on these
layouts; nor was a release run. Flat timing here reads the flow's
extracted parasitics, not sign-off's.
