Garonne-GCD interface
=====================

This page gives what is seen at the ports of the three levels and in the ring
registers, fully enough to verify the block from. The decoding rules that
produce the data are in the specification, section "Row decoding".

Top-level ports
---------------

All ports but the ring are synchronous to ``clk``. The ring ports are
synchronous to ``rr_clk``, which is asynchronous to ``clk``.

==================  =====  =====  ==========================================
port                dir    width  meaning
==================  =====  =====  ==========================================
clk                 in     1      core clock, 850 MHz
rst_n               in     1      core reset, active low
rr_clk              in     1      ring clock, 100 MHz
rr_rst_n            in     1      ring reset, active low
nd_valid            in     1      ingress word offered
nd_ready            out    1      ingress word accepted when both are high
nd_sof              in     1      first word of a codeword (word 0 of read 1)
nd_data             in     64     ingress word
hs_valid            out    1      egress word offered
hs_ready            in     1      egress word taken when both are high
hs_last             out    1      word 255 of a codeword
hs_data             out    64     egress word
hs_status           out    16     codeword status on the last word, else 0
rr_din_valid        in     1      ring byte in
rr_din              in     8
rr_dout_valid       out    1      ring byte out
rr_dout             out    8
scan_en             in     1      scan shift enable, 0 in functional mode
scan_in             in     8      scan chain inputs
scan_out            out    8      scan chain outputs
==================  =====  =====  ==========================================

Ingress
~~~~~~~

A word moves in every ``clk`` cycle in which ``nd_valid`` and ``nd_ready``
are both high. A codeword is 768 words: reads 1, 2 and 3 of 256 words each.
``nd_sof`` is read only on the word that would start a codeword. While the
engine waits for a codeword's first word, a word with ``nd_sof`` low is
accepted and dropped, and the ``FRAME_ERRORS`` register counts it. Within a
codeword ``nd_sof`` is ignored.

``nd_ready`` is low at the rising edges of ``clk`` from the fourth after
``rst_n`` falls to the fourth after it rises, and at the first word of read
3 until a slot is free. It is high at every other time. A word accepted at
the first three edges after ``rst_n`` falls belongs to a codeword in flight
and is dropped with it. All ports are quiet (``nd_ready``, ``hs_valid`` and
``rr_dout_valid`` low) from the fourth rising edge of their clock after
their reset falls. The host may lower ``nd_valid``, or change ``nd_data``
and ``nd_sof``, while its word is not accepted.

Egress
~~~~~~

A word moves in every cycle in which ``hs_valid`` and ``hs_ready`` are both
high. Once ``hs_valid`` is high it stays high, with stable outputs, until the
word is taken. Codewords leave in the order they arrived.

Register ring
-------------

Each of the four engines is a node on a daisy chain of byte links. A frame
is four bytes, sent on consecutive or spaced ``rr_din_valid`` cycles:

======  ================================================================
byte    request
======  ================================================================
0       hop count (bits 6:0), bit 7 clear
1       bit 7: write; bits 6:0: register address
2       data bits 15:8 (write), don't care (read)
3       data bits 7:0 (write), don't care (read)
======  ================================================================

A node forwards a request whose hop count is not zero with the count
decreased by one, and forwards a response (byte 0 bit 7 set) unchanged. A
node that receives hop count 0 serves the request and sends a response in
its place. Response byte 0 is ``0x80``, or ``0xC0`` when the access failed;
byte 1 is the request's; bytes 2 and 3 are the register value after the
access (read data for a read, the new value for a write). For a failed
access, bytes 2 and 3 are the register's value for a write to a read-only
register while the core is out of reset, and 0 otherwise.

An access fails when the address is not mapped, when a write hits a
read-only register, or when the core is in reset. A failed write changes
nothing. The ring master keeps one frame in flight on the whole ring and
sends the next only after the response has returned. Bytes are counted from
the last ring reset, so a frame always starts on a fourth byte.

A node forwards each byte three ``rr_clk`` cycles after it arrives, and
sends the last byte of its own response within 11 cycles of the request's
last byte, with both clocks at their rated frequencies.

Registers
~~~~~~~~~

All registers are 16 bits and live in the core (``clk``) domain. ``rst_n``
restores their reset values.

=======  ============  ====  ======  ============================================================
address  name          type  reset   content
=======  ============  ====  ======  ============================================================
0x00     ID            RO    0x4744  block identifier
0x02     LLR_LO        RW    0x084B  LLR entries 0 to 3, entry k at bits 3k+2:3k
0x03     LLR_HI        RW    0x0F68  LLR entries 4 to 7, entry k at bits 3(k-4)+2:3(k-4)
0x04     WEIGHT01      RW    0x0201  w[0] bits 7:0, w[1] bits 15:8
0x05     WEIGHT23      RW    0x0804  w[2] bits 7:0, w[3] bits 15:8
0x06     THRESH12      RW    0x0202  thr[1] bits 7:0, thr[2] bits 15:8
0x07     THRESH3       RW    0x0002  thr[3] bits 7:0
0x08     CW_COUNT      RO    0       codewords delivered, modulo 2^16
0x09     FAIL_COUNT    RO    0       codewords delivered with status bit 11 set, modulo 2^16
0x0A     FRAME_ERRORS  RO    0       ingress words dropped while waiting for nd_sof, modulo 2^16
=======  ============  ====  ======  ============================================================

Unused bits read 0 and ignore writes. The reset LLR table maps index 0
(all reads 0) to a strong 0 and index 7 to a strong 1.

Which codeword a write affects
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

LLR table, weights and thresholds are sampled when a codeword's first word
is accepted. A write whose response has left the node before the host offers
that word affects the codeword. A write whose last request byte reaches the
node after that word is accepted affects only later codewords. For a write
between the two, the codeword uses either the old or the new value of the
register, never a mix. The counters count at the last word's transfer.

Resets
------

Each reset is synchronized into its own domain and then acts synchronously.
Only control state is reset; data registers and SRAM contents are not, and
no logic reads them before writing them.

==========  =======================  ===================================================
reset       minimum low time         effect
==========  =======================  ===================================================
rst_n       64 ``clk`` cycles        every codeword in flight is dropped, registers
                                     return to reset values, ``nd_ready`` and
                                     ``hs_valid`` are low; ring accesses fail
rr_rst_n    8 ``rr_clk`` cycles      the ring node drops any frame in progress and
                                     passes nothing; the core goes on decoding
==========  =======================  ===================================================

64 ``clk`` cycles last 75 ns, which covers two synchronizer stages of the
``clk`` domain, the pipelines, and the three ``rr_clk`` edges that the node
needs to see the core's reset. While ``rst_n`` is low, both clocks run.

After ``rst_n`` rises, the first ingress word can be accepted at the fifth
rising edge of ``clk``, and that word must carry ``nd_sof``. A ring access
whose first byte arrives after ``rst_n`` rises is served. Ring bytes that
arrive while ``rr_rst_n`` is low are dropped. After ``rr_rst_n`` rises,
the first ring byte may arrive in the next ``rr_clk`` cycle and is byte 0 of
a frame. A ring access that is under way in the core when ``rr_rst_n`` falls
completes in the core, and its response is lost.

Partition ports
---------------

Every partition port is registered inside the partition, next to its pin,
so that one set of budgets serves all four row instances. Both partitions
share ``clk``, ``rst_n`` (already synchronized by the top), ``scan_en``,
``scan_in`` and ``scan_out``.

gcd_row
~~~~~~~

=================  =====  =====  ===============================================
port               dir    width  meaning
=================  =====  =====  ===============================================
seq_index          in     2      partition number p (tied at the top)
seq_start          in     1      start a level of the decoding slot (pulse)
seq_level          in     2      level 1 to 3, with seq_start
seq_slot           in     1      slot, with seq_start
seq_done           out    1      last report of the level sent (pulse)
cfg_weight         in     32     w[k] at bits 8k+7:8k, stable during a decode
llr_valid          in     1      fill beat
llr_slot           in     1
llr_row            in     5      local row
llr_half           in     1      0: positions 0 to 63, 1: 64 to 127
llr_data           in     192    hd bits 63:0, mag bit 0 127:64, mag bit 1 191:128
lbl_valid          in     1      label beat (16 a level)
lbl_level          in     2
lbl_group          in     4      beat g holds rows 8g to 8g+7
lbl_label          in     64     row 8g+k at bits 8k+7:8k
lbl_choice         in     16     row 8g+k at bits 2k+1:2k (0 neither, 1 best, 2 second)
rel_valid          out    1      row report
rel_row            out    5      local row
rel_best           out    8
rel_best_valid     out    1
rel_second         out    8
rel_second_valid   out    1
rel_reliability    out    8
cw_valid           out    1      egress row offered
cw_ready           in     1      egress row taken when both are high
cw_row             out    5      local row
cw_data            out    128    hard decisions of the row
cw_flip            out    49     seven 7-bit flip positions, entry k at 7k+6:7k
cw_count           out    3      number of valid entries in cw_flip
cw_kept            out    1      choice neither: the row keeps its hard decision
=================  =====  =====  ===============================================

Fill beats come at most two in any eight cycles to one partition and are
always accepted. The top sends ``seq_start`` of level 2 or 3 only after the
last ``lbl_`` beat of the previous level has reached every row partition.
After the last level-3 beat (all 16 beats, in any order) a row partition
offers its 32 rows of that slot in order on ``cw_``. Because ``cw_ready``
passes through the partition's input register, ``cw_valid`` is a one-cycle
offer: a row is taken when ``cw_ready`` is high in the cycle after its
offer, and a row not taken is offered again two cycles later. The order of
the entries in ``cw_flip`` is free, and entries past ``cw_count`` are zero.

Metric ties and large sums
~~~~~~~~~~~~~~~~~~~~~~~~~~

The list selector holds a running best and second for each row as the 16
candidates arrive in pattern order, and the row report (``rel_best``,
``rel_second``, ``rel_reliability``) and the flip list on ``cw_flip`` come
from the pair at the end of the row. A candidate's metric is the sum of up
to seven 8-bit weights, so the sum can pass 255 (for example three
positions at ``w = 0xE0`` give 672). The frozen design and the late ECO
differ in two places, and nowhere else:

=================================  ======================  ================================
later candidate ``k``              frozen design           after the ECO
=================================  ======================  ================================
sum of its weights above 255       ``m_k`` = sum mod 256   ``m_k`` = 255
best's label, ``m_k = m_best``     replaces best           dropped
other label, ``m_k = m_best``      becomes best, the old   best stays, ``k`` becomes
                                   best becomes second     second if second is invalid or
                                                           ``m_second > m_k``
other label, ``m_k = m_second``    replaces second         dropped
=================================  ======================  ================================

So at equal metric the frozen design holds the latest pattern, and after
the ECO the earliest. Pattern 0, the hard decision, is the earliest, so a
valid pattern-0 candidate is never displaced by a candidate of equal metric
after the ECO. Candidates whose sums both pass 255 have equal metrics (255)
after the ECO, so the earlier one is held, and when the two are best and
second the row's reliability is 0.
Note that several patterns often give the same candidate (same label and
flips), so which of them is held is not seen at the ports.

Inside a row partition the level-3 descriptor writes rank after fill and
before egress on the LLR banks. A ``seq_start`` that arrives while a level
is still running is held and acted on when the level ends.

gcd_outer
~~~~~~~~~

The four report inputs ``rel0_`` to ``rel3_`` carry the reports of row
partitions 0 to 3 with the same fields as ``rel_``. Global row is
``4 * rel_row + p``. The outer collects reports in four beat registers of
eight rows, so no report of beat ``b + 4`` may arrive before beat ``b`` is
complete: no row partition may run more than six local rows ahead of the
slowest. Bits 4:3 of ``relP_row`` are not read: the beat that a report
belongs to follows from the order of the reports, and ``relP_row[2:0]``
places it in the beat. The row partitions start a level together and run in lockstep
apart from fill and egress stalls, which stay well inside this. The
threshold of a level is read from ``cfg_threshold`` at ``seq_start``.

=================  =====  =====  ===============================================
port               dir    width  meaning
=================  =====  =====  ===============================================
seq_start          in     1      a level starts (pulse)
seq_level          in     2
seq_done           out    1      last label beat of the level sent (pulse)
seq_fail           out    1      with seq_done: the level's RS decoding failed
cfg_threshold      in     24     thr[i] at bits 8i-1:8i-8, stable during a decode
relP_*             in            reports of row partition P, fields as ``rel_``
lbl_*              out           label beats, fields as on ``gcd_row``
=================  =====  =====  ===============================================

Where requests meet
-------------------

=======================================  =====================================================
meeting                                  outcome
=======================================  =====================================================
fill, egress and fetch on the LLR banks  fill, then descriptor writes, egress, fetch
new third read and a busy slot           ``nd_ready`` stays low until egress frees a slot
ring write and codeword start            sampled at the first word; see above
ring access and core reset               the access fails with response 0xC0
reports of four partitions in a cycle    all accepted; the outer has a report input per partition
label beats                              one source, no arbitration
=======================================  =====================================================
