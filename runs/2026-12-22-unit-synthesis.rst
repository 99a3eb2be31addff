First synthesis of every unit
=============================

Each unit was synthesized alone with Yosys 0.69 (``read_slang``) and ABC
against the ASAP7 slow-corner Liberty (LVT, RVT allowed, no SLVT), then
timed by OpenSTA at 1.176 ns with 35 ps setup uncertainty, ideal clocks and
no wires. These are the counts that set ``N_LANES`` and the outlines; the
flow's own synthesis of each level is in the placement records.

Cells per unit
--------------

=================================  =======  =========  ========
unit                               cells    plan       flops
=================================  =======  =========  ========
gcd_chase_lane (one of four)       5,652    3,500      557
gcd_lrb                            3,362    2,500      342
gcd_list_sel                       1,925    2,000      563
gcd_llr_store                      1,456    2,500      911
row control, record, egress        5,390    2,500      2,302
row port registers                 334                 326
gcd_row total (area mapping)       29,981   23,000
outer key equation                 9,971    7,000      620
outer Chien search                 3,934    5,000      383
outer Forney and streaming         2,399    (above)    453
outer syndromes                    2,162    2,500      331
outer row flags                    1,552    2,500      384
outer label store                  1,529    (above)    645
outer erasure selector             645      2,000      39
outer pins and control             613                 261
gcd_outer total                    20,388   19,000     3,108
gcd_merge                          2,800    2,500      492
gcd_egress                         2,408    2,500      415
gcd_bcast                          918      1,200      878
gcd_seq                            405      800        202
gcd_regs and gcd_ring              528      1,500      182
top's own logic                    7,057    11,000     2,173
=================================  =======  =========  ========

The lane total in the row partition (four lanes, 17,268 cells with area
mapping) is below four times the lone lane's count because the area script
was used there. With speed mapping the row partition reaches 38,359 cells.

What this decided
-----------------

``N_LANES`` stays at 4. Six lanes would bring the row partition to about
39,000 cells, further from its 22,000-cell estimate, and the least reliable
position finder extracts one position a cycle, so a row still takes four
cycles and six lanes gain nothing. The lane is 60% over its plan, mostly in
the three 128-way magnitude lookups (about 1,250 cells), the log and x-mask
tables (950) and ten GF(2^7) multipliers (1,100). As the plan says for a
large lane, the row outline grows instead of the lane count falling. The
whole design comes to about 147,000 cells against the plan's 122,000.

Worst stage, logic only
-----------------------

================================  ==========
unit                              worst slack
================================  ==========
gcd_chase_lane (LVT)              +522 ps
gcd_chase_lane (RVT only)         +305 ps
gcd_lrb                           +508 ps
list selector merge               +563 ps
gcd_outer (flattened)             +522 ps
top's own logic (egress select)   +416 ps
================================  ==========

Every stage leaves at least 0.4 ns for wires and the clock tree.

Not run here: placement, scan, and any check with wires.
