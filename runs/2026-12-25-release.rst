Release 1.0: the release run from a clean checkout
===================================================

This record covers the release run of Garonne-GCD 1.0: ``make -j4
signoff`` at commit ``e091ca0``, in a fresh clone of the repository whose
``build`` link pointed at an empty folder, so that every level, the late
ECO included, was built again from committed files, then signed off with
``signoff run --release`` and checked by the project's own scripts. It
started at 15:17 and its last item ended at 19:54 (UTC, 2026-12-25): 4
hours 37 minutes, the builds and sign-off runs 4 hours 4 of them (to 19:21).

Changes ahead of the run
------------------------

Commit ``e091ca0`` changed three things against the commits of trial
eco-o (run record "Late ECO: a functional match of the cone patch (trial
eco-o)"):

- ``make signoff`` builds and signs off all five configurations in one
  make call under its ``-j``, so that the ECO runs beside the top instead
  of after its sign-off, and gives sign-off ``--release`` instead of
  ``--record`` (``SIGNOFF_FLAGS``). Its checks then run in three lanes side
  by side; ``eco-bench``, ``eco-cases-frozen`` and ``handoff`` joined them.
- The ECO's marker rounds route the four kept scan nets that stopped trial
  eco-o's round on DRT-1231 (``flow/eco/rip_ahead.txt``: ``net3947``,
  ``net4036``, ``net6263``, ``net4028``) from the start. Trial eco-o's
  signed-off round had routed exactly those 183 + 4 nets, and
  ``flow/eco/clean_db.tcl`` sorts its list, so the round was expected to
  give the same database without the four stopped runs.
- ``make handoff`` hands off the design after the ECO (the ECO row, the
  outer partition, and the top with the ECO rows in its four places, whose
  views come from the new ``garonne_gcd_eco-abstract``).

Builds
------

Stage stamps of the run (UTC; each stage's time is from the stamp before
it in the same level, at the level's pinned threads: 8 for ``gcd_row`` and
the top, 4 for ``gcd_outer``, 6 for the ECO):

==================================  ========  ===========================
stage                               done at   note
==================================  ========  ===========================
``gcd_row`` through global route    15:39
``gcd_row`` detailed route          16:30     51 minutes
``gcd_row`` final, abstract         16:34
``gcd_outer`` detailed route        16:56     68 minutes
``gcd_outer`` final, abstract       16:59
top through global route            17:08
top detailed route                  17:37     28 minutes
ECO patch, frozen markers           16:41
ECO first round                     17:45     64 minutes
ECO marker round, fill, timing      18:38     53 minutes, no DRT-1231 stop
ECO final, abstract                 18:42
top's routing ECO                   18:44
top final; top with the ECO rows    18:47
==================================  ========  ===========================

The ECO's first round read as in trial eco-o (2,269 nets routed, 1,223
kept nets moved, 41 violations left to the marker rounds). Its marker
round found the same 134 new two-net markers, 109 of them standing, and
routed 187 nets::

   clean_rounds: 183 nets to route again, 94 of them kept by the ECO until now
   clean_rounds: 4 nets of flow/eco/rip_ahead.txt routed again ahead

The router's count went 2194, 595, 546, 3, 0, as in trial eco-o, with no
stop; the check over the whole row then found 26 new markers, none
standing. The route stage took 53 minutes against about 4 hours in trial
eco-o's make run.

Every database that sign-off reads is the same file, byte for byte, as the
one that the earlier sign-off runs read (compared with ``cmp`` against the
main build): the final databases and netlists of ``gcd_row``,
``gcd_outer``, the top, the ECO row and the top with the ECO rows, the ECO
row's routed database and its fast timing view. The GDS files differ
(their headers carry the date), and the synthesized netlists differ only
in the source paths of their attributes.

Sign-off
--------

``signoff run signoff/NAME.toml --release`` on each (from the run's
``build/release/build-signoff.log``)::

   SIGNOFF PASS gcd_row: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gcd_outer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gcd_row_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS garonne_gcd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS garonne_gcd_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each report.json has ``release`` true. The release bars include the check
``record``: every main figure within 2% of its row in
``runs/signoff.csv`` (a slack within 2% of the period). The figures equal
the recorded ones:

=================  ==========  =========  ==========  ======  ===========
level              setup (ps)  hold (ps)  port skew   IR      cells
=================  ==========  =========  ==========  ======  ===========
gcd_row            +12.0       +7.3       43.7 ps     0.99%   47,038
gcd_outer          +55.4       +8.3       26.3 ps     0.47%   26,221
garonne_gcd        +13.5       +10.2      51.3 ps     0.92%   14,355
gcd_row_eco        +11.5       +1.6       44.6 ps     0.99%   47,724
garonne_gcd_eco    +13.5       +10.2      51.3 ps     0.92%   14,355
=================  ==========  =========  ==========  ======  ===========

Cells are the placed cells of the level itself (the top's own). The ECO
row's change: 1,415 cells added, 729 removed, 0 moved, 4,585 nets
rerouted (the ECO's own goal: 5,000).

Own checks
----------

The run's summary (``scripts/release_summary.py``, copied to
``runs/release/summary.txt``)::

   RELEASE PASS: 0 of 28 items failed

Each item, from its log in the run's ``build/release/``:

=====================  ====================================================
item                   result
=====================  ====================================================
eco-markers            26 new two-net markers in the router's check over
                       the whole ECO row, 0 of them standing
scan, every level      chains shift; 6,533 of 6,533 flops on a chain in the
                       row (frozen and ECO), 3,109 in the outer partition,
                       31,418 in the top with its partitions (frozen and
                       ECO rows)
clock-tree, -eco       reports written at SS, TT and FF; the same files,
                       byte for byte, as the main build's
slvt                   ECO row 296 of 47,724 cells (0.62%), frozen row 280
                       of 47,038 (0.60%); outer and top pass
floorplan              pass at all three frozen levels
handoff                every level's views written, from the ECO variants
                       of the row and the top and the outer partition's
                       base; Liberty, LEF, netlists and budget tables
                       equal, byte for byte, the ones written earlier from
                       trial eco-o's build
fourstate              FOURSTATE PASS
label-loop             12 bench runs, 2 cycles forward and 2 back (limit 5)
eco-bench              15 bench tests on the ECO's RTL, none failed
eco-cases-frozen       saturation, hard_decision_ties and list_rule fail on
                       the frozen RTL against the ECO's expectations, as
                       required
flat timing            frozen hierarchy: setup +12.0 ps, hold +3.4 ps;
                       with the ECO rows: setup +11.5 ps, hold +1.6 ps
                       (worst over func and shift at SS and FF); the
                       reports are the same files as
                       ``runs/flat/seventh-pass`` and ``runs/flat/eco-o``
=====================  ====================================================

A second clean run, out of memory
---------------------------------

The same command at commit ``d4502ea`` (a fresh clone with an empty build
folder on a machine of the same kind, 15 cores and 47 GB, 20:28 to 00:46
UTC) ended ``RELEASE FAIL: 1 of 28 items failed``. Every other item passed,
and the figures of the five sign-off runs equalled the ones above. The one
failure was the frozen top's routing check, whose rule-check process the
kernel stopped for memory while the two top-level sign-off runs and the
ECO's last steps ran side by side (load about 30)::

   SIGNOFF FAIL garonne_gcd (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, antenna, rebuilt, faults
   ERROR routing      5 of 6 items passed, 290 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 260 STEP 2428 ;; see build/signoff-full/garonne_gcd/routing/tile17-1.log
   Out of memory: Killed process (openroad.bin) total-vm:12258188kB, anon-rss:11838736kB

``garonne_gcd_eco``'s routing check passed in the same run (576 s). So
``make -j4 signoff`` scheduled more memory than the machine has whenever
the heavy steps of the two top-level sign-off runs met, and whether it
passed depended on their timing. (``lock`` was not applicable in that
clone, which had no specification folder beside it; ``signoff lock``
passed there on its own.)

The fix is in release 1.1: routing, the ECO's routing rounds and every
sign-off run go through ``scripts/memory_slot.py``, which holds them
together under the machine's memory less 5 GB, each with a share set from
its measured peak. The peaks, summed over each step's process tree:

=====================================  =======  =========================================
step                                   peak     measured in
=====================================  =======  =========================================
``gcd_row`` detailed routing           16.3 GB  release 1.1's first release run
``gcd_outer`` detailed routing         9.6 GB   same
top detailed routing                   16.9 GB  same
ECO first round                        15.9 GB  same
ECO hold stage's routing round         15.0 GB  working build, trial hold-b
``gcd_row`` sign-off                   16.7 GB  release 1.1's first release run
``gcd_outer`` sign-off                 16.1 GB  same
``gcd_row_eco`` sign-off               19.7 GB  working build, trial hold-b
``garonne_gcd_eco`` sign-off           20.8 GB  same
=====================================  =======  =========================================

Two top-level sign-off runs (23 GB each in the shares) can no longer run
side by side on this machine.

What was not run
----------------

- Flat timing ran at SS and FF only, as ``make flat-timing`` does; TT is
  covered by each level's sign-off run.
- The hand-off views were written and their tables read back by the
  project's own budget script only; no other tool read them.
- The run did not write ``runs/signoff.csv`` (``--release`` compares with
  it); its rows stay those of the earlier ``--record`` runs, whose figures
  the release runs equalled.
