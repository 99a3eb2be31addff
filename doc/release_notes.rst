Release notes
=============

Figures are sign-off's (``signoff run --release``) from each release's own
release run, ``make -j4 signoff`` in a fresh clone with an empty build
folder, unless a line says otherwise.

Since release 1.2 (not released)
--------------------------------

- Interface description, register ring: a failed write to a read-only
  register answers with the register's value only while the core is out
  of reset; in core reset every failed answer carries 0, as the design
  does. No change to the RTL or the layouts.

Release 1.2
-----------

Commit ``0f1ddcc``, release run of 2026-12-27 (run record "Release 1.2: the
release run from a clean checkout"): ``RELEASE PASS: 0 of 30 items failed``; SIGNOFF PASS with
``--release`` on ``gcd_row``, ``gcd_outer``, ``garonne_gcd``,
``gcd_row_eco`` and ``garonne_gcd_eco``.

Sign-off, worst over modes and corners (hold at FF): ``gcd_row`` setup
+11.9 ps, hold +2.5 ps; ``gcd_outer`` +59.4 ps, +7.3 ps; the top +0.4 ps,
+8.2 ps, port-register skew 50.2 ps at SS, the same with the ECO rows;
the ECO row +12.1 ps, +9.4 ps (goal +7.3 ps), 1,530 cells added (116 of
them the hold stage's delay cells), 729 removed, none moved, 4,653 nets
rerouted. Flat timing is met in both modes at SS and FF (func setup +0.4
ps; hold at FF +4.4 ps with the frozen rows, +7.3 ps with the ECO rows).
Every level's layout differs from release 1.1's.

What changed from 1.1:

- Constraints: every level's SDC derates the SRAM views' setup and hold
  checks by 10% (``-cell_check``, 1.10 early and late), as well as their
  delays; release 1.1 derated only the delays, so its figures at SRAM
  inputs are up to 5 ps better than the constraint says. The flow reads
  the SDC from synthesis on, so every layout changes. Sign-off of the
  frozen levels built under it: run record "Constraints: the SRAM views'
  checks derated".
- Interface description and specification: twelve corrections and gaps at
  the ports (which codeword a ring write affects, ``nd_ready`` around
  ``rst_n`` and at other times, withdrawing an ingress offer, status bits
  7:0, counters modulo 2^16, value bytes of a failed access, ring accesses
  and bytes around the resets, ring response time, codeword latency, the
  RS failure test's length ``L``). No change to the RTL.
- Top, clock tree: each partition's clock pin gets a BUFx12 of its own
  beside the pin after the tree is built, so that the top's wire to the
  pin lies ahead of a point that both halves of the partition's tree share
  and the partition sees a sharp edge, as its own sign-off assumes; and a
  port register later than half the port skew limit from the mean loses
  the delay buffers of the tree's balance nearest to it (run record "Top:
  the partitions' clock pins and the port registers' clock").
- Late ECO: the hold stage starts from the first routing round, and its
  marker rounds begin with the check over the whole row, so that one
  routing round takes both the delay cells' nets and the nets of the
  markers that the first round left; the separate marker-round stage
  (``make gcd_row_eco-route``) is gone.
- Release run: the items that read only the RTL or the ECO's patches run
  from the start, those of the frozen design while the late ECO is built,
  and those of the ECO design that need no sign-off while the ECO's levels
  are signed off; the late ECO's stages run at 7 and 9 threads instead of
  6; the late ECO's memory share is 19 GB (20) and the outer partition's
  sign-off share 20 GB (18).

Release 1.1
-----------

Commit ``58eeba6``, release run of 2026-12-26 (run record "Release 1.1: the
release run from a clean checkout"): ``RELEASE PASS: 0 of 30 items failed``; SIGNOFF PASS with ``--release``
on ``gcd_row``, ``gcd_outer``, ``garonne_gcd``, ``gcd_row_eco`` and
``garonne_gcd_eco``.

What changed from 1.0:

- Late ECO, hold: a scripted stage after the ECO's routing
  (``make gcd_row_eco-hold``, ``flow/eco/hold.tcl``) puts a delay cell
  before every endpoint of the ECO row under the flow's 10 ps hold margin
  at FF, on the routed row's extracted parasitics, kept scan links
  included, and routes their nets in the ECO's incremental rounds. The
  ECO row's hold at FF goes from +1.6 ps to +8.1 ps (the frozen row has
  +7.3 ps, now a goal of its sign-off configuration), its setup from
  +11.55 ps to +11.52 ps; 1,482 cells added (1,415 in 1.0; the 67 more are
  the delay cells), 729 removed, none moved, 4,778 nets rerouted (4,585
  in 1.0; goal 5,000), 47,791 cells placed (47,724). The top with the ECO
  rows keeps setup +13.5 ps and hold +10.2 ps.
- Late ECO, routing: the marker rounds route again the kept nets that
  ``flow/eco/stray_access.py`` finds would stop the router on DRT-1231
  (a kept wire's end on a pin exactly on a gcell line, with every access
  point of the pin on the other side), instead of a fixed list of four
  net names. On release 1.0's database it finds the same four nets.
- Release run: routing, the ECO's rounds and every sign-off run share the
  machine's memory through ``scripts/memory_slot.py``, so that the heavy
  steps never together exceed it (release 1.0's second clean run ran out
  of memory in the frozen top's routing check). The own checks run in
  four lanes.
- New own checks in the release run: ``make handoff-check`` (the hand-off
  views read back as an integrator reads them, compared with flat timing
  per interface group) and ``make budget-use`` (each partition port's
  budget against what the top uses). Their tables are in the integration
  note.
- Flat timing, the clock tree reports and the two new checks read the
  kit's SEQ Liberty through corrected copies (``make seq-liberty``): in
  shift mode the timer had left the registers behind clock gates
  unclocked. Flat timing now times every register in both modes; with the
  ECO rows, hold at FF is +3.7 ps (1.0: +1.6 ps); shift mode's setup
  at SS reads +631.4 ps with every register timed.
- Documents: the README's power row says what each figure counts.

What did not change:

- The RTL, frozen and patched, and the bench.
- The frozen levels: ``gcd_row`` and ``gcd_outer`` are the same final
  databases, byte for byte, as release 1.0's; the top's final database
  writes the same DEF and the same netlist (the file differs); their
  sign-off figures are the same.
- The ECO's patch and first rounds: the ECO row's routed database before
  the hold stage is release 1.0's, byte for byte.
- The hand-off format: the same files, ports, pins and pin order; the ECO
  row's Liberty and netlist carry the delay cells.

Open at this release (README, section "Status"): 332 row input pins over
the kit's 320 ps transition limit in flat timing at SS (the top's spine
nets; a trial with a transition limit on the partitions' pins removed all
of them at global route, and is not in this release), model optimism up
to 246 ps at the row inputs, 12 budget misses, six kept ``out_flip_w``
hold paths at 8.1 to 10.0 ps, the DRT-1231 retry loop as the fallback,
``N_LANES``, the outer partition's reliabilities, unreachable coverage
points.

Release 1.0
-----------

Commit ``d4502ea`` (its release run at ``e091ca0``, 2026-12-25, run record
"Release 1.0: the release run from a clean checkout"): RELEASE PASS, 0 of
28 items failed; SIGNOFF PASS with ``--release`` on ``gcd_row``,
``gcd_outer``, ``garonne_gcd``, ``gcd_row_eco`` and ``garonne_gcd_eco``.
The first release: every level through GDS and sign-off, and the late ECO
of the list selector on the routed row partition.
