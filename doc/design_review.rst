Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each row below is a fault that they showed with a
concrete case, the fix that is now in the specification, and the test or run
that covers it. The second table holds later cases from a second reading of
the plan. Bench runs are named by their plusargs (``test=workload``) and
model tests by their pytest names.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 26 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - Duplicate Chase candidates
     - An error-free row at level 3: pattern 0 and 14 other patterns decode
       to the hard decision at metric 0, so best and second were one word
       with reliability 0, and about 113 clean rows tied with failed ones.
     - high
     - Second is the best valid candidate with a label other than the
       best's. Both valid bits travel with the report, and the reliability
       is 255 when no second label was seen.
     - ``test=novalid``; model test of the list rule
   * - Label store bandwidth
     - One row per word of a single-port 128x64 SRAM needed 8 reads for a
       broadcast beat of 8 rows, about 128 cycles a level.
     - high
     - The outer label store is laid out by broadcast beat, eight labels to
       a word, best labels and reliabilities in one SRAM and second labels
       in the other. Corrected labels stream out and are kept by the row
       partitions.
     - ``test=workload`` (``codeword_cycles``); outer unit test of the beat
       count per level
   * - Per-row state between levels
     - A level-3 candidate with flips at least reliable and algebraic
       positions lost its positions and its known labels, so egress left
       two bits wrong in a row reported as corrected.
     - high
     - Least reliable positions are found again at every fetch, each
       level-3 row writes full flip lists into its descriptor, and a per-row
       record holds corrected L1, L2 and the level-3 choices.
     - ``test=levels``
   * - Slot overwrite under back-pressure
     - The host stalled egress for 1,000 cycles while read 3 of a later
       codeword refilled the same slot.
     - high
     - Rows are interleaved over the partitions, a slot is freed only when
       egress has taken its last row, and the read merge holds ``nd_ready``
       low at the start of read 3 until a slot is free.
     - ``test=backpressure``
   * - Lane count range
     - Three lanes take 6 cycles a row, about 1,075 cycles a codeword.
     - high
     - ``N_LANES`` is 4 or 6, planned 4; a large lane changes the outline,
       never the lane count.
     - first synthesis cell counts (runs); ``test=workload``
   * - Clock gates and synchronous reset
     - A gated counter whose enable is low during reset keeps a random
       value, and ``hs_last`` stays unknown in four-state simulation.
     - high
     - The clock gate wrapper ORs the domain's reset into the enable of
       every gated group that holds reset state.
     - four-state Icarus run (``scripts/fourstate.sh``); gate simulation
       from random and all-ones starts
   * - Ring writes during a codeword
     - A weight written while a row was half scored split one row's
       patterns across two scales.
     - medium
     - Ring writes go to shadow registers, and the LLR table, weights and
       thresholds are sampled together when a codeword's first word is
       accepted.
     - ``test=ring``; model test of the sampling rule
   * - Key equation size
     - A one-iteration-a-cycle inversionless Berlekamp-Massey for
       n - k = 32 needed 98 multipliers, about 14,300 cells.
     - medium
     - Two cycles an iteration on shared multipliers; Chien and Forney at
       four positions a cycle.
     - first synthesis cell counts (runs); ``test=workload``
   * - Utilization before scan
     - Sized from the synthesized netlist, the row partition reached 61%
       once scan flops and taps were in.
     - medium
     - Utilization is counted after the swap to scan flops, with taps.
     - ``scripts/check_floorplan.py`` in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 26 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - Failed RS decode delivered as good data
     - Level 3 with five wrong best labels and no erasures, one beyond
       RS(128,120): the locator has no roots in range, nothing is
       corrected, and the status showed no error.
     - high
     - Success is defined as a codeword within ``2e + f <= n - k``. The
       outer counts the locator's roots in a first Chien pass before it
       streams labels, and each level's failure is a status bit on the
       last word.
     - ``test=uncorrectable``; outer unit test; model test
   * - Label store drops the valid bits
     - Five rows with no valid candidate reported no second label and so
       looked most reliable; they were not erased and decoding failed. A
       row with one valid candidate could be sent "second".
     - high
     - The outer keeps both valid bits of all 128 rows of the level in
       flops, erases invalid rows first, and qualifies every choice by its
       valid bit.
     - ``test=novalid``; outer unit test

Coverage not reachable from the ports
-------------------------------------

Sign-off's coverage run leaves these points uncovered at the top. Each was
traced to a condition that the block's own timing never produces, so no
test at the ports reaches it. They stay in the RTL as defensive paths and
are not excluded from the figures.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - place
     - why no run reaches it
   * - ``gcd_outer_key_equation.sv``, the waits for the erasure selector
     - The selector starts two cycles before the key equation can reach
       its decision step and always has the next erasure, or the end of
       the list, ready in time. The margin is zero cycles, so a change to
       the syndrome or selector timing makes these lines live.
   * - ``gcd_row_ctrl.sv``, a level start while a level still runs
     - The top sends a level start only after all 16 label beats, long
       after every row partition has finished its level. Only a testbench
       at the partition's own ports could reach it.
   * - ``gcd_ring.sv``, the ``WAIT_IDLE`` state
     - At 850 MHz against 100 MHz the acknowledge falls about three
       ``rr_clk`` cycles after the request, while the next frame needs at
       least eight. Only a slowed or stopped ``clk`` reaches it.
   * - ``gcd_seq.sv``, the ``default`` of the state decode
     - The fourth state code is never entered.
