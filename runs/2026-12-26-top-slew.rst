Top: a transition limit on the partitions' input pins (trial slew-a, to global route)
=======================================================================================

This record covers one trial of the top level, run to global route only,
on the open item that flat timing found: 332 input pins of the row
partitions over the kit's 320 ps max_transition at SS (integration note,
section "Hand-off check"). It was not routed, not signed off and is not in
any release.

Cause
-----

The worst pin, ``u_row3/llr_data[92]`` (1,158 ps at the row's input hold
buffer in flat timing), is on the top's net ``row_llr_data[476]``, which
one INVx4 in the spine drives into ``u_row2`` and ``u_row3``. In the top
ECO run's SS parasitics (sign-off's extraction) that net has 66.3 fF and
280 resistors that sum to 10.9 kOhm; its edge is 102 ps at the driver. The
row's own net from the pin to its hold buffer has 0.9 fF and 245 Ohm (the
ECO row's SS parasitics), so the edge is lost on the top's net.

The top's repair (``repair_design`` with a slew margin of 40%) never saw
it: a partition's pins are pins of its Liberty model, which carries no
transition limit, and the top's SDC set none, so the long spine nets into
the far rows had a limit only at their drivers.

Change
------

One line in the top's constraints (a copy, not committed)::

   set_max_transition 320 [current_design]

The value is the kit's own limit on every cell pin, so the line only adds
a limit where there was none: the partitions' and SRAMs' model pins. Sign-off
reads the same SDC, so the top's sign-off would then judge those pins too.

Run
---

A copy of the build folder of trial hold-b (release 1.0's partitions and
top), with the changed SDC, ``make garonne_gcd-grt`` from the top's
synthesis (the SDC is an input of every stage) to global route, at 4
threads instead of the top's pinned 8 while the release run used the
rest of the machine. Its placement therefore differs from the released
top's for two reasons, the thread count and the limit. Slews at every input
pin of the top's ``u_*`` instances, at the worst corner, with parasitics
estimated from the global route (``scripts/pin_slew.tcl``, run on both
databases):

==========================================  ====================  =================
figure                                      released top (grt)    trial slew-a
==========================================  ====================  =================
partition input pins over 320 ps            277 (u_row2 107,      0
                                            u_row3 170)
worst partition input slew                  954 ps,               272 ps,
                                            u_row3/llr_data[92]   u_row3/llr_row[3]
slew violations found by repair at grt      283                   176
buffers inserted by repair at grt           260 in 203 nets       232 in 168 nets
setup after repair at grt (SS, flow)        +3.2 ps               +9.6 ps
hold buffers at grt                         124                   184
global route overflow                       0                     0
cells at grt (the top's own)                14,166                14,562
==========================================  ====================  =================

Of the released top's 277 pins, 265 are ``llr_data``, 8 ``llr_row``, 2
``llr_slot``, one ``lbl_valid`` and one ``seq_start``, the same groups as in
flat timing. With the limit no partition pin is over 250 ps but one.

Not done
--------

Detailed routing, the top's routing ECO, sign-off and flat timing of this
top, and a run at the pinned 8 threads. The change alters the top's layout
and its sign-off, so it belongs in a release of its own. The hold buffers
at global route rose from 124 to 184; whether that stays after routing
and the routing ECO is not known.
