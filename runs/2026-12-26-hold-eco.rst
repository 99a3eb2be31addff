Late ECO: hold at FF in the row partition
=========================================

The late ECO's row signed off at +1.6 ps of hold at FF, against +7.3 ps in
the frozen row. The worst path was a scan link in the list selector,
``u_list_sel/held_best[38]`` to ``best_metric[2]/SI``, whose two flops sit
on different gated clock branches. The ECO's edit step judged hold on
placement parasitics and only at the registers that the patch rewired, so
kept scan links whose wires the ECO's routing moved were never looked at.

We added a hold stage after the marker rounds (``make gcd_row_eco-hold``,
``flow/eco/hold.tcl``). It extracts the routed row, times it at SS and FF
with the flow's constraints (``scan_en`` free, so that shift paths count),
and puts a hold buffer right before the pin of every endpoint under the
flow's hold margin of 10 ps, kept scan links included. The smallest buffer
goes first, and a larger one replaces it while the estimate stays under
15 ps. Every start cell is locked, so the new cells take free sites beside
their pins. The two nets of each pin lose their wires, get guides from
incremental global routing, and are routed in the marker rounds' own way
in the database itself (round 0 of ``flow/eco/clean_rounds.sh``), after
which the router's check over the whole row must find no standing marker.
Fill and timing then run as before.

Both trials started from the routed ECO row of the release run (commit
``e091ca0``), whose route stage output the working build kept.

Trial hold-a
------------

The first trial kept only endpoints with less than 30 ps of setup above
the row's worst. It added 73 cells and routed 146 nets; the router's
count went 367, 297, 296, 0 and no marker stood. Hold went from +1.6 to
+9.2 ps, but setup fell from +11.55 to +11.39 ps at
``g_lane[2].u_lane/out_flip_w[48]/D``. The path was the same. Its net
``g_lane[2].u_lane/net2532`` gained 0.09 fF against the rerouted
``flip_weight[42]``, whose flop got a buffer, and its launch clock gained
0.1 ps::

   16   20.73   41.29   37.43 1272.52 v g_lane[2].u_lane/place2533/Y (BUFx6f_ASAP7_75t_L)   before
   16   20.82   41.45   37.45 1272.67 v g_lane[2].u_lane/place2533/Y (BUFx6f_ASAP7_75t_L)   after
                                11.55   slack (MET)                                            before
                                11.39   slack (MET)                                            after

Trial hold-b
------------

Endpoints with less than 100 ps of setup now keep their paths. That is
six ``out_flip_w`` D pins beside the row's worst setup path, with 60 ps
of setup and 8.1 to 10.0 ps of hold, which is above the frozen row's
+7.3 ps. The stage added 67 cells (66 HB1xp67, one HB2xp67 before
``best_metric[2]/SI``), moved no start cell, and routed 134 nets::

   hold: routed ECO row: setup 11.55 ps, hold 1.55 ps
   hold: 73 endpoints under the hold margin of 10 ps
   hold: eco_hold_9005 HB2xp67_ASAP7_75t_L: u_list_sel/held_best[38]$_DFF_P_/QN -> u_list_sel/best_metric[2]$_DFF_P_/SI, hold 1.55 -> 20.18 ps, setup 1011.5 -> 977.9 ps
   hold: kept: g_lane[2].u_lane/root_weight[20]$_DFF_P_/QN -> g_lane[2].u_lane/out_flip_w[52]$_DFF_P_/D, hold 8.10 ps, setup 62.0 ps
   hold: cells added 67, start cells moved 0, nets to route 134 (0 beyond the changed ones)

Round 0 took four router passes (count 370, 297, 296, 0), and the check
over the whole row found the same 26 new two-net markers as before the
stage, none of them standing. The stage took about 40 minutes at 6 threads, the
routing round 15.0 GB at its peak. The flow's timing after fill: setup
+11.5 ps, hold +8.1 ps.

Sign-off of the row (``signoff run signoff/gcd_row_eco.toml --record``)::

   SIGNOFF PASS gcd_row_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

===================  ===============  ===============
figure               release 1.0      trial hold-b
===================  ===============  ===============
setup at SS          +11.55 ps        +11.52 ps
hold at FF           +1.55 ps         +8.13 ps
cells added          1,415            1,482
cells removed        729              729
cells moved          0                0
nets rerouted        4,585            4,778
placed cells         47,724           47,791
power                19.96 mW         19.96 mW
===================  ===============  ===============

The worst hold paths are now the six kept ``out_flip_w`` pins (+8.1 ps at
``g_lane[2].u_lane/out_flip_w[52]``, then +8.5 and +9.2 ps), the same in
both modes. Setup lost 0.03 ps on the same path as in hold-a. The goals
of the ECO row's configuration now include hold at least +7.3 ps.

Pin access ahead of the marker rounds
-------------------------------------

The marker rounds used to route four kept scan nets again from the start
because they had stopped the router with DRT-1231 (``net3947``,
``net4036``, ``net6263`` and ``net4028``, a list kept by hand). The
router takes into each worker every net with wires in the worker's box.
A pin becomes one of the worker's terminals where a via centre or a wire
end written without extension lies on it, and the router stops when none
of the pin's access points of its class lies inside the box. Worker boxes
follow the gcell lines (570 nm). So a kept wire end on a pin, exactly on
a gcell line, with every access point of the pin's class on the other
side, stops the router as soon as a worker's edge falls on that line.

``flow/eco/stray_access.py`` now finds these nets in each round's input
database, and the round routes them again from the start. On the release
run's first marker round input it found exactly the four listed nets, all
with an end on the M2 bar of an SDFHx1 scan pin:

=========  ===========================================  ==========  ===========
net        pin                                          end x (um)  gcell line
=========  ===========================================  ==========  ===========
net3947    g_lane[0].u_lane/syndrome_lrb_w[29]/SE       99.750      175
net4036    u_ctrl/u_record/g_key[13].key1_q[0]/SE       100.890     177
net4028    u_ctrl/u_record/g_key[5].key1_q[5]/SE        104.880     184
net6263    g_lane[2].u_lane/out_label[3]/SI             80.940      142
=========  ===========================================  ==========  ===========

The query checks 167,092 contacts between kept wires and pins on that
database in 4.6 minutes (0.6 GB). It found none on the round's output and
none on the hold stage's input. A router run on the round-1 database
without the four nets stopped in its first pass on the first of them, as
the query predicts::

   [ERROR DRT-1231] Pin g_lane\[0\].u_lane/syndrome_lrb_w\[29\]$_DFF_P_/SE does not have access point

On a scratch copy with a wire end planted on a gcell line at another
scan pin (``fill_data[107]/SE``), the query listed that net as well. A
missing database or list, or a name that it cannot find, stops it with a
non-zero status. The retry loop on DRT-1231 stays as a fallback. The
query reads the pin access classes through ctypes, since the Python
binding gives them only as a pointer, and it stops if any pointer or
preferred access point does not check out.

In the first release run of release 1.1 (commit ``d5d785a``, a fresh
clone with an empty build folder, started at 03:03 UTC), the route stage
with the query found the same four nets in the marker round's input::

   stray_access: 4 of 47527 kept nets can stop the router: 167092 contacts with a pin, 4 off their class's access points, 4 with none in a gcell around them (167753 preferred access points checked)

The router's count went 2194, 595, 546, 3, 0 with no stop, and the
round's database is byte for byte the one of release 1.0, which is the
start of trials hold-a and hold-b. Its hold step then wrote the same log
as trial hold-b, line for line (73 endpoints, 67 delay cells, six kept).
That run was stopped with the session during the hold stage's routing
round (run record "Release 1.0: the release run
from a clean checkout" has the memory it measured until then).

What was not run
----------------

- The working build's route stage was not run again with the query; its
  stamp was renewed by hand, and the release run above then gave the same
  database.
- The follow-up router run that should stop in its third pass on
  ``net4036`` was not made.
