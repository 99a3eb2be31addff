Garonne-GCD specification
=========================

Garonne-GCD decodes one 2 KB codeword of a generalized concatenated code (GCC)
every 1,024 cycles of an 850 MHz clock. Three NAND sensing reads of one page
arrive on the north edge. The top merges them into 3-bit LLRs and fills four
row partitions (``gcd_row``), which decode the rows with a Chase decoder. One
outer partition (``gcd_outer``) corrects the row labels with Reed-Solomon (RS)
codes. Row and outer partitions trade labels once for each of the three levels
of the code, and the corrected codeword leaves on the south edge.

This document is the reference for the RTL, the reference model in ``model/``
and the testbench. Where it gives a rule, the model implements exactly that
rule and the RTL must produce the same port values. Port tables, the register
map and reset behaviour are in the interface description (``interface.rst``).

.. contents::
   :local:

The code
--------

Rows
~~~~

A codeword is 128 rows of 128 bits, row ``r`` bit ``j`` written ``c[r][j]``.
Positions 0 to 126 are the positions of an extended BCH code over GF(2^7)
with primitive polynomial x^7 + x^3 + 1, and position 127 is the overall
parity. A field element is a 7-bit integer whose bit ``i`` is the coefficient
of alpha^i, with alpha = 0x02.

For a row ``c`` we define 7-bit syndromes and single-bit checks:

========  =====================================================
check     definition
========  =====================================================
S_k       sum over j = 0..126 of c[j] * alpha^(k*j), k = 1, 3, 5, 7
P         XOR of c[0..127]
x_m       XOR of c[j] over j in M_m, m = 1, 2, 3
========  =====================================================

The mask M_m holds the positions j <= 126 for which bit (m - 1) of
alpha^(9*j) is 1. S_9 belongs to a cyclotomic coset of its own, so x1, x2 and
x3 are independent of the 29 other checks, and all 32 checks are independent.

Every row is a codeword of the extended Hamming code: S_1 = 0 and P = 0. Each
row carries three 8-bit labels, with x_m in bit 7 and S in bits 6:0:

=======  ===============
label    value
=======  ===============
L1       {x1, S_3}
L2       {x2, S_5}
L3       {x3, S_7}
=======  ===============

The nested row codes are C0 (labels free), C1 (L1 = 0), C2 (L1 = L2 = 0) and
C3 (all labels 0), with minimum distances 4, 6, 8 and 10. Each is a subcode
of an extended BCH code of the same designed distance.

Columns of labels
~~~~~~~~~~~~~~~~~

For each level ``i`` the 128 labels Li of rows 0 to 127 form a codeword of a
shortened RS code over GF(2^8) with primitive polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D), beta = 0x02. Row ``r`` is the symbol at
position ``r`` with locator beta^r. A vector ``v`` is a codeword when

    T_s = sum over r = 0..127 of v[r] * beta^(r*s) = 0,   s = 1 .. n - k.

======  ===========  =====  ===========================
level   code         n - k  corrects (2e + f <= n - k)
======  ===========  =====  ===========================
1       RS(128,96)   32     16 errors
2       RS(128,112)  16     8 errors
3       RS(128,120)  8      4 errors
======  ===========  =====  ===========================

A codeword holds 16,384 - 1,024 - 256 - 128 - 64 = 14,912 information bits.
The mapping of information bits to positions is the encoder's business and is
not seen by the decoder, which delivers all 16,384 bits.

Reads and LLRs
--------------

The host sends the three reads of a codeword one after another, 256 words of
64 bits each. Word ``w`` of a read holds row ``w >> 1``, and bit ``b`` of the
word is position ``64 * (w & 1) + b``. The first word of read 1 is marked by
``nd_sof``.

The read merge maps each position's triple of read bits through an 8-entry
LLR table. The index is ``4 * read1 + 2 * read2 + read3``. An entry is 3 bits:
bit 2 is the hard decision ``hd`` and bits 1:0 are the magnitude ``mag``
(0 is least reliable). The table is the ring registers ``LLR_LO`` and
``LLR_HI`` as sampled when the codeword's first word is accepted.

Row decoding
------------

Level ``i`` (1 to 3) decodes every row in the coset of C(i-1) that the
corrected labels of the earlier levels define. We write K1 and K2 for the
corrected L1 and L2 of the row (known from level 2 and level 3 on), and
``w[0..3]`` for the four 8-bit weights.

Least reliable positions
~~~~~~~~~~~~~~~~~~~~~~~~

The four least reliable positions LRB[0..3] are the first four positions
(0 to 127) in ascending order of ``(mag, position)``. LRB[0] is the least
reliable. They are found again at every level.

Test patterns
~~~~~~~~~~~~~

Test pattern ``t`` (0 to 15) flips LRB[k] for every bit ``k`` set in ``t``.
Pattern 0 flips nothing. The flipped word is ``y_t = hd XOR flips(t)``.

Algebraic decoding
~~~~~~~~~~~~~~~~~~

The decoder corrects up to ``i`` errors in ``y_t`` using the error syndromes

=======  ===============================================
level    error syndromes
=======  ===============================================
1        E1 = S_1(y_t)
2        E1 = S_1(y_t), E3 = S_3(y_t) XOR K1[6:0]
3        E1, E3 as above, E5 = S_5(y_t) XOR K2[6:0]
=======  ===============================================

The error set ``A`` is the unique set of at most ``i`` positions in 0..126
whose syndromes equal the error syndromes (``A`` is empty when all are zero).
If no such set exists, pattern ``t`` gives no candidate. If
``P(y_t) XOR |A|`` is odd, position 127 is added to ``A``. If ``A`` then has
more than ``i`` positions, pattern ``t`` gives no candidate.

The candidate is ``c_t = y_t XOR A``. It is valid only when its earlier
labels match the corrected ones: ``x1(c_t) = K1[7]`` at levels 2 and 3, and
``x2(c_t) = K2[7]`` at level 3. (The S parts match by construction.)

Candidate metric and label
~~~~~~~~~~~~~~~~~~~~~~~~~~

The candidate differs from ``hd`` at the positions ``D_t = flips(t) XOR A``
(symmetric difference, so an algebraic position that undoes a pattern flip
drops out). ``|D_t| <= 7``. Its metric is

    m_t = sum over j in D_t of w[mag[j]],  taken modulo 256.

Its label is Li(c_t), the level's own label of the candidate.

List rule
~~~~~~~~~

The valid candidates are considered in order of ``t`` from 0 to 15. The list
keeps a best and a second entry, each with a metric, a label and a valid bit,
both invalid at the start of a row. For each valid candidate ``k``:

1. If best is invalid, ``k`` becomes best.
2. Else if ``label_k`` equals the best's label, ``k`` replaces best when
   ``m_k <= m_best``, and otherwise is dropped.
3. Else if ``m_k <= m_best``, best moves to second and ``k`` becomes best.
4. Else ``k`` replaces second when second is invalid or ``m_k <= m_second``.

So a candidate that equals the held metric replaces it, and the sum wraps at
256. After the late ECO the sum saturates at 255 and every ``<=`` above
becomes ``<``, which breaks ties toward the earlier pattern, and so toward
test pattern 0.

Row report
~~~~~~~~~~

Each row sends the outer partition its best label and valid bit, its second
label and valid bit, and a reliability:

=============================  ==============  ================  ============
case                           best label      second label      reliability
=============================  ==============  ================  ============
best and second valid          best's          second's          m_second - m_best
best valid, no second          best's          0                 255
no valid candidate             Li(hd)          0                 0
=============================  ==============  ================  ============

Outer decoding
--------------

Erasures
~~~~~~~~

A row is an erasure candidate when its best valid bit is clear, or when its
reliability is at most the level's threshold ``thr[i]``. Rows with no valid
candidate are erased first, in row order, then the other candidates in row
order, until ``n - k`` rows are erased. We use row order, not a sort by
reliability, because a sort of 128 rows costs more than the rest of the
erasure selector.

With more candidates than ``n - k``, the level is decoded with the first
``n - k`` of them, but its failure bit is set. Every redundant symbol is then
erased, so the decoder always finds a codeword and nothing is left to check
it.

RS decoding
~~~~~~~~~~~

The received symbols are the best labels (for an invalid row, the hard
decision's label). With ``f`` erasures, level decoding succeeds when some RS
codeword differs from the received symbols in ``e`` positions outside the
erasures with ``2e + f <= n - k``. That codeword is unique, and its symbols
are the corrected labels. Otherwise the level fails, the corrected labels are
the received symbols, and the codeword's failure bit for that level is set.
The failure bit is also set on erasure overflow, as described above.

The RTL finds the codeword with an inversionless Berlekamp-Massey key
equation, a Chien search and Forney's formula. It declares failure when the
errata locator's length ``L`` (the key equation's register length) exceeds
``(n - k + f) / 2`` or its count of distinct roots among positions 0 to 127
differs from ``L``.

Choices
~~~~~~~

For each row the outer sends the corrected label and a choice:

=======  ====================================================================
choice   condition
=======  ====================================================================
best     best valid and corrected label equals the best label
second   otherwise, second valid and corrected label equals the second label
neither  otherwise
=======  ====================================================================

Levels 1 and 2 only pass the corrected labels on as K1 and K2. After level 3
each row takes the candidate that its choice names.

Correction and status
---------------------

The delivered row is ``hd XOR D`` of the chosen level-3 candidate, or ``hd``
when the choice is neither. The host receives 256 words, row 0 first, in the
word order of the reads. ``hs_last`` marks word 255, and only that word
carries the status. Every other word has ``hs_status = 0``.

===========  ===============================================================
bits         status on the last word
===========  ===============================================================
7:0          rows whose level-3 choice is neither (0 to 128)
8            level-1 RS decoding failed
9            level-2 RS decoding failed
10           level-3 RS decoding failed
11           uncorrectable: any of bits 10:8, or bits 7:0 not zero
15:12        codeword sequence number, from 0 after reset, modulo 16
===========  ===============================================================

Configuration
-------------

Ring writes land in shadow registers in the core. The LLR table, the weights
and the thresholds are sampled together when a codeword's first word
(``nd_sof``) is accepted, and that codeword uses the sample for all its
reads and levels. Which codeword a write affects is given in the interface
description, section "Which codeword a write affects".

Operation
---------

Slots and memories
~~~~~~~~~~~~~~~~~~

The top stores reads 1 and 2 in two 256x64 stash SRAMs. While read 3 arrives,
each word is merged with the two stashed words of the same address into 64
LLRs, which go as one fill beat to the row partition that owns the row (row
``r`` belongs to partition ``r mod 4``, as its local row ``r >> 2``).

Each row partition holds two LLR banks (256x64) in lockstep, bank 0 for
positions 0 to 63 and bank 1 for 64 to 127. A row is three addresses
(``hd``, ``mag`` bit 0, ``mag`` bit 1): slot ``s`` local row ``q`` plane
``p`` is at address ``96 * s + 3 * q + p``. Addresses 192 to 255 hold
descriptors, one per slot and local row at ``192 + 32 * s + q``, with the
flip list of the best level-3 candidate in bank 0 and of the second in bank
1. A flip list is seven 7-bit positions (bits 48:0) and a count (bits 51:49).

Bank cycles go to fill first, then egress, then the decode fetch.

The read merge holds ``nd_ready`` low at the first word of read 3 until the
codeword has a free slot. A slot is freed when egress has taken its last row.

Schedule of a codeword
~~~~~~~~~~~~~~~~~~~~~~

1. Reads 1 and 2 fill the stash (512 words). Read 3 fills a slot (256 words).
2. When the slot is full and the decoder is idle, the level sequencer starts
   level 1. Each row partition fetches its 32 rows, three bank cycles each,
   runs the 16 test patterns through ``N_LANES`` lanes, and sends one report
   per row on ``rel_``. At level 3 it also writes each row's descriptor.
3. The outer partition collects the 128 reports, selects erasures, solves the
   key equation, runs a Chien search to count roots, and then streams the 16
   beats of corrected labels and choices (eight rows a beat) on ``lbl_``.
4. Levels 2 and 3 follow. After the last level-3 beat, each row partition
   sends its rows of the slot in order on ``cw_``, and the top's egress
   applies the flip lists and sends the 256 words with the status.

Codewords overlap: the reads of codeword n+1 and the egress of codeword n-1
go on while codeword n decodes. With four lanes (``N_LANES = 4``) a row takes
four cycles in the lanes, and the sustained interval between codewords is at
most 1,024 cycles, which the testbench measures as
``FIGURE codeword_cycles``.

Latency is not specified beyond the interval. Typically, a codeword that
finds the engine idle, with a word offered in every cycle and egress open,
leaves its last word 1,993 cycles after its first word is accepted, and one
in a stream at the sustained interval 2,502 cycles after (run record
"Ports: codeword latency and ring response time on the bench").

``N_LANES`` must be at least 4. The least reliable position finder takes
four cycles a row, and the row control issues all 16 test patterns of a row
within that period, so it stops elaboration with fewer lanes (run record
"Lane count: the workload at three lanes").

Label loop
~~~~~~~~~~

Labels from the outer partition reach all four row partitions in at most
five cycles, counted from the outer's output register to the row's input
register, and reports return in at most five. The top's broadcast stations
are plain pipeline registers with no arbitration.

Size
----

The requirements estimated about 118,000 placed cells, that is 22,000 in
each row partition, 19,000 in the outer partition and 11,000 of the top's
own. The design holds about 229,000 once placed, with ``N_LANES`` at 4, the
fewest lanes that the row control accepts (they meet the cycle budget with
920 cycles a codeword), and with no cell that serves no function. We correct the plan to these figures rather than drop function.
Three things account for the difference. The lane and the row control
synthesize larger than estimated, the flow maps for speed at 850 MHz, and
layout adds scan flops, hold buffers and repair.

Units
~~~~~

Each unit was synthesized alone with Yosys and ABC against the slow-corner
Liberty, LVT and RVT allowed (run record "First synthesis of every unit").
Its count replaces the estimate:

=====  ====================================  ========  ===============
level  unit                                  estimate  synthesized
=====  ====================================  ========  ===============
row    Chase lane, each                      3,500     5,652
row    syndrome and LRB finder               2,500     3,362
row    list selector                         2,000     1,925
row    LLR store                             2,500     1,456
row    row control, record and egress        2,500     5,390
row    port registers                        --        334
row    gcd_row, four lanes, area script      23,000    29,981
outer  key equation                          7,000     9,971
outer  Chien search and Forney               5,000     6,333
outer  syndromes                             2,500     2,162
outer  row flags and label store             2,500     3,081
outer  erasure selector                      2,000     645
outer  pins and control                      --        613
outer  gcd_outer                             19,000    20,388
top    read merge                            2,500     2,800
top    correction and egress                 2,500     2,408
top    label broadcast                       1,200     918
top    level sequencer                       800       405
top    register ring and registers           1,500     528
top    own logic                             11,000    7,057
=====  ====================================  ========  ===============

The lane is 60% over its estimate, mostly in the three 128-way magnitude
lookups (about 1,250 cells), the log and x-mask tables (950) and ten
GF(2^7) multipliers (1,100). Inside the row partition, which was mapped
with ABC's area script, the four lanes come to 17,268 cells. The top's own
estimate included 2,500 cells of fill stations, reset synchronizers and
scan, which its units do not count.

Levels
~~~~~~

The flow maps for speed. Yosys runs its generic synthesis with ``-noabc``,
and the flow's own ABC pass then maps for delay at 1,176 ps against the
slow-corner Liberty, where timing is closed, with LVT cells only, which
keeps SLVT under 28% after repair. The adder map is left empty, so adders
are built from LVT gates and not from the kit's full-adder cells. On the
row partition, speed mapping alone took the unit synthesis from 29,981 to
38,359 cells (run record "First synthesis of every unit"), and the flow
gives 41,977 with the frozen RTL.

Layout then adds cells and area. Every flop is swapped for a scan flop,
which leaves the count alone and adds 9% of cell area in the row partition
(6,656 flops, 5,428 to 5,914 um2 at the outline's sizing). Hold repair adds
buffers on scan links and SRAM inputs, which need about 50 ps of hold
(run record "First pass", section "Hold buffers"). In the row partition's
third layout that was 4,799 buffers after the clock tree and 171 at
global route (run record "Third pass", run f). Clock tree buffers, port
buffers and setup repair add the rest.

=============  ========  ===========  ==============  =======  ===========  =========
level          estimate  unit synth.  flow synthesis  placed   limit cells  room
=============  ========  ===========  ==============  =======  ===========  =========
gcd_row, each  22,000    29,981       41,977          47,133   44,000       2,023
gcd_outer      19,000    20,388       23,946          26,103   38,000       14,054
top's own      11,000    7,057        9,725           14,539   22,000       12,275
design         118,000   147,369      201,579         229,174  236,000
=============  ========  ===========  ==============  =======  ===========  =========

Flow synthesis is the frozen RTL's netlist of the third layouts (run f of
``gcd_row``, run c of ``gcd_outer`` and of the top) as sign-off counts it,
every cell included. Placed is the count on the final netlists of the same
layouts. The design row counts the row partition four times.

The limit cells of each level are the locked planned size in its sign-off
limits, twice the requirements' estimate. Sign-off's size check lets the
synthesized netlist hold 1.5 times that figure, buffers and ties aside, and
every level passed it in the full sign-off runs of the third layouts.
Against the locked figure itself the row partition is closest, at 41,977 of
44,000, which leaves 2,023 cells (4.6%) for the late ECO. That ECO changes only the
list selector's metric sums and comparisons, and the whole list selector
synthesized alone to 1,925 cells.

Floorplan
---------

The partitions form one column on the west side of the die, from north to
south R0, R1, the outer partition, R2 and R3, 5 um apart, flush with the
west edge. The row partitions are 116 um wide and the outer partition 84 um.
The channels between them hold no cells; a channel is as wide as the
narrower of its two partitions. The top's own area is an L-shaped spine of
two abutted, aligned rectangles: a north band over the whole width, which
holds the read merge and its two stash SRAMs next to the ``nd_`` pins, and
an east strip down the full height, which carries the fill bus, the label
and report stations, the ring node and, at its south end, the egress next
to the ``hs_`` pins. East of the outer partition the strip widens by the
difference of the widths. The outer partition sits in the middle of the
column, so that labels reach the farthest row partition through one
station.

Each outline is sized from the flow's synthesized netlist at 56%
utilization, counted after the swap to scan flops and with taps (cell area
with taps plus macro area, over core area). ``flow/size_outline.py`` writes
the figures into each level's ``outline.mk``:

==============  ========  =========  ==========  ==============  ==============
level           cells     cell area  macro area  outline         at the plan
==============  ========  =========  ==========  ==============  ==============
gcd_row         41,726    5,914 um2  1,492 um2   116 x 117.5 um  84 x 93 um
gcd_outer       23,926    3,477 um2  722 um2     84 x 92.6 um    84 x 68 um
garonne_gcd     (column)                         145 x 632.6 um  113 x 520 um
==============  ========  =========  ==========  ==============  ==============

The row partition holds 1.8 times the planned area for the reasons given
in section "Size", and the top grows with it.
Its width departs from the plan's 84 um. At 84 x 163 um the row did not
route at 56%: every connection between its north half (LLR banks, fetch)
and its south half (lanes, list selector) crossed one 84 um line on the two
vertical layers, and global routing overflowed in that band while the three
horizontal layers had room. Square, at the same utilization, it routes
globally at the platform's 25% reserve with no overflow (run record
"Second pass: a square row partition", section "Why the 84 um row did not
route"). The die keeps about the same area (91,729
um2 against 92,293) and stays a column that four engines side by side make
near square.

In a row partition the two LLR banks are stacked flush with the west edge
and mirrored, so that their pins face east, with a 4 um keep-out in front
of the pins. The candidate-list SRAM sits on the south edge next to the list
selector, with room for the late ECO beside it. The outer partition stacks
its two label SRAMs the same way. Partition pins are on the east edge.
At the top, ``nd_`` pins are on the north edge and ``hs_`` pins on the
south edge under the east strip. The others are on the east edge: the ring
ports with the scan ports of chains 6 and 7 beside the north band, the scan
ports of each chain that runs through a partition level with that
partition (their paths are timed at speed in ``func``), and ``clk``,
``rst_n`` and ``scan_en`` level with the outer partition, in the middle of
the column.

RTL freeze
~~~~~~~~~~

The RTL is frozen from the commit that declares it (2026-12-23, named in
the README). Its last changes came from sign-off reports: the row's
descriptor address registers only its slot and row (the rtl check found
two constant registers that synthesis had tied off), and both partitions
register ``rst_n`` at the pin (the row's reset fan-out missed setup). The
outlines are frozen as the flow builds them, and the die area is a goal of
its own from here on:

==============  ================  ===========  ==================================
level           outline           area         utilization with the frozen RTL
==============  ================  ===========  ==================================
gcd_row         116 x 117.45 um   13,624 um2   56.1% (41,977 cells synthesized)
gcd_outer       84 x 92.61 um     7,779 um2    56.0% (23,946 cells synthesized)
garonne_gcd     145 x 632.61 um   91,728 um2   the column and its spine
==============  ================  ===========  ==================================

The outlines were sized by ``flow/size_outline.py`` from the netlists just
before the freeze; the frozen netlists, 251 and 20 cells larger, fill them
to the utilization shown, and the script, which rounds up to keep at or
under 56%, would now add one cell row to each. After the freeze an RTL
change needs a reason from a report, a review or a failing test, and is
recorded with it.

One change followed the freeze. The top's full sign-off run of the third
layouts (run record "Third pass") read -47.2 ps of setup at the ``hs_valid``
output, because flat synthesis had merged the egress's reset register
with the broadcast's outer-partition reset register, so that ``hs_valid``
was gated from a flop in the middle of the column. Every unit's own reset
register at the top (egress, read merge, the four row resets and the outer
reset in the broadcast) is now kept through synthesis.

Partitions route on M2 to M6 and have M1/M2 rails and M5/M6 straps, with
supply pins on M6. The top routes signals up to M7 and adds an M8/M9 mesh
that drops to the partitions' M6 pins.

Clocking
--------

``clk`` enters on the east edge and clocks the top's registers, the two
stash SRAMs and every partition. ``rr_clk`` clocks only the ring node and
the ring side of its synchronizers. Every partition port is registered next
to its pin, and port budgets count from the mean clock arrival at the port
registers, so one set of budgets serves all four row instances. Clock gates
are ICG cells behind ``gcd_clock_gate`` on register groups of eight bits or
more that share an enable, with the test enable on ``scan_en``.

Each level builds its own tree of BUFx12 buffers. SRAM clock pins are not
sinks of the tree builder, which would clock them on a macro tree well
ahead of the registers and so give every SRAM input a hold repair. They
join the register leaf of their own clock that is nearest to them. The
tree builder sizes a leaf by its buffer's load, so the leaves of the small
gated trees spread over up to 71 um in a row partition and 159 um at the
top, and routed they broke the 60 ps clock slew limit at the typical
corner. After the tree is built, a leaf whose buffer and sinks span more
than 30 um (half perimeter) is cut across its longer side until each part
fits, and every part but the one nearest the leaf's buffer gets a BUFx12
of its own, driven from the same net as the leaf's buffer, so that it sits
at the same depth. At the top the partitions are sinks of the tree, and each partition's timing view
gives its own insertion delay (214 to 392 ps at SS in the row's early
view). After the first top tree the partitions' clock pins see 306 to 441
ps and the top's own registers about 740 ps on average at SS, so a
partition's registers land near the top's. That figure still comes from
estimated parasitics; flat timing on the extracted layout decides it.

Each partition registers ``rst_n`` next to its pin, like every other
port, so a partition leaves reset one cycle after the top's reset register
for it, and its reset fan-out has a whole cycle.

In ``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz. Every
flop is a scan flop, and each chain holds one clock domain. A chain starts
and ends at its pins. It runs out through the half of its flops below the
median along the pins' edge and back through the other half, each half in
5 um bands away from that edge, taken as a serpentine, so that every link
but the turn at the far end joins neighbours (13 mm of links in a row
partition, 7 of them over 20 um).
