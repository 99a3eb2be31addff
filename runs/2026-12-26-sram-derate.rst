Constraints: the SRAM views' checks derated
============================================

The SDC of every level says that the SRAM views, which are typical only,
take 10%. Up to release 1.1 it applied that with ``-cell_delay`` alone,
which derates the macros' delay arcs (clock to ``rd_out``) but not the
setup and hold checks at their inputs (``addr_in``, ``wd_in``, ``we_in``,
``ce_in``, 50 ps each in all three views, characterized at TT). Sign-off
and flat timing therefore read every SRAM input up to 5 ps better than the
constraint says. This record covers the change (commit ``5c19405``) and
the first build and sign-off of the design under it.

The change
----------

Each SDC now adds, after the two delay lines::

   set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram*]
   set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram*]

OpenSTA applies the late check derate to a setup check and the early one
to a hold check, so both are 1.10: an early derate of 0.90 would shrink
the hold check to 45 ps. Case run in OpenSTA on the kit's SEQ LVT Liberty
and ``fakeram_256x64.lib`` (one ``DFFHQNx1_ASAP7_75t_L`` driving ``we_in``
of one ``fakeram_256x64`` on one clock, ``report_checks -to m/we_in``):

================================================  =============  =============
SRAM lines in the SDC                             setup at SS    hold at FF
================================================  =============  =============
none                                              -50.00         50.00
``-cell_delay`` 0.90 / 1.10 (release 1.1)         -50.00         50.00
and ``-cell_check`` early 0.90, late 1.10         -55.00         45.00
and ``-cell_check`` early 1.10, late 1.10 (now)   -55.00         55.00
================================================  =============  =============

The flow, the late ECO (which reads the SDC that the flow writes, and
``write_sdc`` keeps the lines) and sign-off all read the three committed
SDC files. Sign-off's own ``sdc`` check passes on them (``make
ci-early-gcd_outer``: 20 of 20 items).

The run of commit 5c19405
-------------------------

Since the flow reads the SDC from synthesis on, every layout was built
again: ``make -j4 signoff`` at commit ``5c19405`` in a fresh clone with no
build folder, the release run's command, started at 20:48 UTC on
2026-12-26. It did not finish: it was stopped at 02:04 on 2026-12-27, in round 0 of
the late ECO's hold stage, ahead of the session's end (below). What it finished is recorded here; it is not a release.

The layouts differ from release 1.1's. With the larger hold check at the
SRAM inputs, hold repair after the clock tree put more buffers on the
SRAM input nets of the row (4,827 at the tree and 216 at global route;
for example ``u_store/u_bank1/hold4326`` and ``hold4327`` on the row's
worst setup path into ``u_bank1/u_macro/wd_in[41]``), and the rest of
each flow follows from there. The late ECO's patch removes the same 729
gates, and ``flow/eco/except_list.py --check`` against the committed
except list passes on its report.

Stage stamps (UTC) and heavy steps (``build/memory``), against release
1.1's run on the machine of that day:

==================================  ========  ==========  ============  =========
stage                               done at   this run    release 1.1   peak
==================================  ========  ==========  ============  =========
``gcd_row`` through global route    21:12     24 min      18 min
``gcd_row`` detailed route          22:19     67 min      45 min        16.0 GB
``gcd_outer`` detailed route        22:41     100 min     79 min        9.7 GB
ECO patch, frozen markers           22:31
top through global route            22:57
top detailed route                  23:35     38 min      28 min        16.5 GB
ECO first round                     23:52     79 min      62 min        13.9 GB
top's routing ECO (one pass)        00:28     53 min      74 min (2)
ECO marker round                    01:10     80 min      63 min        14.8 GB
top sign-off (waited 39 min)        01:48     32 min      24 min        22.0 GB
ECO hold stage (118 delay cells)    stopped
==================================  ========  ==========  ============  =========

The detailed router took about as many iterations as before (``gcd_row``:
18,030, 3,208, 2,479 violations after its first three, against 17,728,
2,901, 2,432 in the third layout's run) at some 1.3 to 1.5 times the wall
time, so most of the difference is this machine's speed. At release 1.1's
schedule the whole run would take some 7 to 7.5 hours here, more than a
session leaves for a run. Commit ``45785c0`` shortens it (release note,
and the Makefile's comments): the bench items that read only the RTL run
from the start, the frozen design's items run during the late ECO, the
late ECO's stages take the cores that the top leaves (7, 9 and 10
threads instead of 6, which changes the ECO row's layout from this run's),
and the memory shares let the frozen top's sign-off run beside the ECO's
hold stage.

Sign-off of the frozen levels
-----------------------------

``signoff run signoff/NAME.toml --release`` inside the run::

   SIGNOFF PASS gcd_row: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gcd_outer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL garonne_gcd (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults
   FAIL  clocks       15 of 16 items passed, 109 s

The top's one failed item is the port registers' clock skew::

   port_skew/func/SS/clk fail 0.075052 ns (at most 0.0588), u_egress.fail_q[0]$_DFF_P_/CLK at 0.7098, mean 0.6348; 1 of 175 port registers over

``u_egress.fail_q[0]`` is the last flop of scan chain 5, so it counts as
the register of the port ``scan_out[5]``; its clock arrives 75.1 ps after
the port registers' mean at SS, against the 58.8 ps allowed (release 1.1:
51.3 ps, ``u_merge.word_data_q[29]``). Its clock path (sta on the
sign-off run's netlist and parasitics, SS, with the OCV derate): after the
tree's delay chain (``delaybuf_21`` to ``delaybuf_30``, then
``delaybuf_0`` to ``delaybuf_3`` ahead of the clock gate) it passes
``u_egress.u_fail_gate`` and then two levels of BUFx12 that the tree
builder put on the gated clock, which has two sinks (``clkbuf_0_`` and
``clkbuf_1_0__f_u_egress.fail_clock``, 53 ps together); the flop's clock
pin is at 755.7 ps. The new top layout needs a repair of that branch
before a release; none was made in this run.

Against release 1.1 (its run record):

=================  ============  ==========  ===========  ======  ======  ===========
level              setup (ps)    hold (ps)   port skew    slew    IR      cells
=================  ============  ==========  ===========  ======  ======  ===========
gcd_row            +11.9         +2.5        35.9 ps      27.2    0.99%   47,240
  release 1.1      +12.0         +7.3        43.7 ps      25.1    0.99%   47,038
gcd_outer          +59.4         +7.3        7.2 ps       42.5    0.47%   26,080
  release 1.1      +55.4         +8.3        26.3 ps      30.3    0.47%   26,221
garonne_gcd        +16.3         +9.1        75.1 ps      38.3    1.05%   14,188
  release 1.1      +13.5         +10.2       51.3 ps      29.5    0.92%   14,355
=================  ============  ==========  ===========  ======  ======  ===========

Slack is sign-off's worst over modes and corners (hold at FF), the slew
is the clock pins' at TT in ps, cells are the level's placed cells. The
row's worst hold is a scan link, ``u_store/half0[160]`` to
``fill_data[103]/SI``, in func mode at FF; its worst setup is now an SRAM
input (below). The ``record`` check, which compares each figure with
``runs/signoff.csv`` within 2% (slack within 2% of the period, 23.5 ps),
passes at each level.

The SRAM inputs before and after
--------------------------------

``scripts/sram_checks.sh`` (probe, committed) times every SRAM input pin
of a level's sign-off run, on its netlist and extracted parasitics, once
under the committed SDC and once under release 1.1's (``git show
40463f5:constraints/LEVEL.sdc``): setup at SS, hold at FF, both modes. On
the row under the committed SDC it gives sign-off's own setup figure
(+11.87 ps).

=============  ======  ====================================================  =========  =========
level          check   worst SRAM input pin                                  1.1's SDC  now
=============  ======  ====================================================  =========  =========
gcd_row        setup   ``u_store/u_bank1/u_macro/wd_in[41]``                 +16.9      +11.9
gcd_row        hold    ``u_list_sel/u_candidates/u_macro/addr_in[4]``        +27.8      +22.8
gcd_outer      setup   ``u_label_store/u_best_store/u_macro/wd_in[63]``      +280.3     +275.3
gcd_outer      hold    ``u_label_store/u_best_store/u_macro/addr_in[1]``     +12.3      +7.3
garonne_gcd    setup   ``u_merge.u_stash1.u_macro/wd_in[33]``                +635.0     +630.0
garonne_gcd    hold    ``u_merge.u_stash1.u_macro/wd_in[10]``                +16.7      +11.7
=============  ======  ====================================================  =========  =========

Slack in ps, func mode (shift gives the same hold figures, and setup at
the 10 ns shift period). The row's worst SRAM setup path, report lines
of the two sessions on the same database::

   1.1's SDC:   -50.00 1414.43   library setup time
                         16.87   slack (MET)
   now:         -55.00 1409.43   library setup time
                         11.87   slack (MET)

and its worst SRAM hold path at FF::

   1.1's SDC:    50.00  255.88   library hold time
                         27.75   slack (MET)
   now:          55.00  260.88   library hold time
                         22.75   slack (MET)

Every level's worst SRAM input moves by the 5 ps of the check and no
more; none misses. In the outer partition the SRAM input is now its worst
hold (+7.3 ps at FF), in the row its worst setup (+11.9 ps at SS). The
top's figures are its own level's, with the partitions as macros; the
partitions' SRAMs are in their own rows.

Flat timing of the frozen hierarchy
-----------------------------------

``make flat-timing`` from the working tree (commit ``5fdaa1c``'s
``scripts/flat_timing.tcl``, unchanged since release 1.1) on this build's
sign-off runs, through the build's memory slots, while the ECO's hold
stage ran (``SIGNOFF_FULL``, ``SEQ_LIBERTY`` and ``FLAT`` pointed at the
build and a scratch folder)::

   func  SS: worst slack max 11.9, min 10.7, tns 0.0 and 0.0
   func  FF: worst slack max 221.8, min -14.9, tns max 0.0, min -152.3
   shift SS: worst slack max 637.1, min 10.7, tns 0.0 and 0.0

Hold at FF in func mode misses: the ten worst endpoints are all in
``u_row1``, the worst ``scan_in[1]`` to
``u_row1/g_lane[2].u_lane/scale_weight[9]/SI`` at -14.9 ps, then
``u_row1/reset_n/D`` at -11.8 ps and scan links into
``u_row1/fill_data[*]/SI`` from -8.8 ps (release 1.1: +3.4 ps with the
frozen rows). The row's own sign-off has +2.5 ps on
``u_store/half0[160]`` to ``fill_data[103]/SI`` (release 1.1's row: +7.3
ps), and in flat timing the top's clock reaches ``u_row1`` at its own
latency. Shift at FF had not finished when it was stopped with the run. So the
new row layout needs more hold margin at its port and scan-link
endpoints (or the top's path to ``u_row1`` more delay) before a release;
this run repaired nothing.

The reports are in ``runs/flat/derate-a`` and the probe's summaries in
``runs/sram-checks/derate-a``.

Not reached
-----------

The run was stopped in the late ECO's hold stage, so the ECO row, the top
with the ECO rows, flat timing of the ECO hierarchy, the hand-off views and
their check, the budget tables and the release's own items were not run
on this build, and nothing here is a release. Release 1.1's figures stand
in the README until a release run of the derated constraints passes. A
release run at the commit that repairs the top's port skew must still
show the ECO row (its hold goal of +7.3 ps at FF), the top with it and
flat timing in both modes at SS and FF.

Measured on this build for the new schedule's memory shares, each through
the build's own memory slots: scan shift of ``gcd_outer`` 63 s, peak 1.4
GB; ``gcd_row`` 99 s, 2.3 GB; the frozen top 318 s, 5.3 GB (share 7 GB).
