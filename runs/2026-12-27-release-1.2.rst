Release 1.2: the release run from a clean checkout
===================================================

This record covers the release run of Garonne-GCD 1.2, the first under
the derated SRAM checks (run record "Constraints: the SRAM views' checks
derated"): ``make -j4 signoff`` at commit ``0f1ddcc``, in a fresh clone of
the repository whose ``build`` folder was an empty folder, so that every
level, the late ECO and its hold stage included, was built again from
committed files, then signed off with ``signoff run --release`` and
checked by the project's own scripts. It started at 09:00 and its last
item ended at 14:46 (UTC, 2026-12-27): 5 hours 46 minutes, the builds and sign-off runs 5 hours 28 minutes of them (to 14:29).

Changes against release 1.1's run
---------------------------------

Commit ``0f1ddcc`` differs from release 1.1's run (commit ``58eeba6``) in
the SRAM check derate of every level's SDC (``5c19405``), the top's two
new steps after the clock tree (``b5fb581``: a buffer beside each
partition's clock pin, and the port registers' delay buffers), the late
ECO's merged hold stage (``bf0ac0d``, ``2456a73``), the order of the
release run's items (``ba34bcd``, ``45785c0``) and the interface
description (release note, section "Release 1.2").

Builds
------

Stage stamps of the run (UTC; each stage's time from the stamp before it
in the same level, at the level's pinned threads: 8 for ``gcd_row`` and
the top, 4 for ``gcd_outer``, 7 and 9 for the late ECO, 6 for the top's
routing ECO):

==================================  ========  ===========================
stage                               done at   note
==================================  ========  ===========================
``gcd_row`` through global route    09:28     28 minutes
``gcd_row`` detailed route          10:33     65 minutes, peak 16.2 GB
``gcd_row`` final, abstract         10:39
``gcd_outer`` detailed route        10:59     103 minutes, peak 9.6 GB
``gcd_outer`` final, abstract       11:03
top through global route            11:18
top detailed route                  12:00     42 minutes, peak 17.0 GB
top's routing ECO (one pass)        12:53
top final                           12:59
ECO patch, frozen markers           10:48
ECO first round                     12:08     76 minutes, peak 14.3 GB
ECO hold stage                      13:08     56 minutes, peak 16.2 GB
ECO final, abstract                 13:14
top with the ECO rows               13:20
==================================  ========  ===========================

The layouts are those of the parts that ran before in separate trees
(run record "Top: the partitions' clock pins and the port registers'
clock"). Every stage stamp of the partitions and of the late ECO up to
its first round carries the same input digest as build a's, and the
files compared with ``cmp`` are the same, byte for byte: ``gcd_row``'s
final database and netlist as build a's, the top's final database and
netlist as build b's (its SPEF differs in the date line), and the ECO
row's final database and netlist as trial eco-p's. The top's tree hook
wrote the same lines as build b's (five partition clock pins buffered,
five delay buffers taken out for the port registers). The hold stage
wrote the same lines as trial eco-p: 116 endpoints under the 10 ps
margin, 116 delay cells, 87 new markers of which 80 stand, 378 nets in
round 0, router's count 0, and none of the closing check's 9 new markers
standing::

   hold: routed ECO row: setup 12.58 ps, hold 2.72 ps
   hold: 116 endpoints under the hold margin of 10 ps
   confirm_markers: 80 of 87 markers stand
   clean_db: router's count 0
   confirm_markers: 0 of 9 markers stand
   clean_rounds: no new marker after 0 rounds

Memory
------

Each heavy step's share, its wait for the shares and its peak, from
``build/memory`` (``build/release/memory.txt``, copied to
``runs/release/1.2/memory.txt``):

==============================  ======  ========  ========  =======
step                            share   waited    wall      peak
==============================  ======  ========  ========  =======
``gcd_row`` route               18 GB   0         65 min    16.2 GB
``gcd_outer`` route             11 GB   0         103 min   9.6 GB
top route                       19 GB   0         42 min    17.0 GB
ECO first round                 19 GB   3 min     76 min    14.3 GB
ECO hold stage                  19 GB   0         56 min    16.2 GB
sign-off ``gcd_row``            22 GB   0         15 min    17.9 GB
sign-off ``gcd_outer``          20 GB   0         11 min    15.7 GB
sign-off ``garonne_gcd``        23 GB   0         31 min    23.6 GB
sign-off ``gcd_row_eco``        22 GB   18 min    12 min    19.0 GB
sign-off ``garonne_gcd_eco``    23 GB   0         42 min    25.4 GB
==============================  ======  ========  ========  =======

The budget is 42 GB (the machine's 47 GB less 5). The two top-level
sign-off runs went over their 23 GB shares (23.6 and 25.4 GB; release
1.1's run: 21.3 and 20.7 GB), so the shares' sum no longer bounds the
machine's use by the 5 GB that it leaves; no step ran short of memory.
The ECO row's sign-off waited 18 minutes for the frozen top's. Outside the
run and its shares, two ``signoff run --record`` runs of ``gcd_outer``
and ``gcd_row`` (below) ran in a second clone from 13:41 to 14:29, beside
the ECO row's and the ECO top's sign-off; the ECO top's sign-off took 42
minutes against the frozen top's 31.

Sign-off
--------

``signoff run signoff/NAME.toml --release`` on each (from the run's
``build/release/build-signoff.log``)::

   SIGNOFF PASS gcd_row: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gcd_outer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS garonne_gcd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gcd_row_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS garonne_gcd_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each report.json has ``release`` true. The release bars include the check
``record``: every main figure within 2% of its row in
``runs/signoff.csv``, which then held release 1.1's rows for ``gcd_row``,
``gcd_outer`` and ``garonne_gcd_eco`` and build b's and trial eco-p's for
``garonne_gcd`` and ``gcd_row_eco``.

=================  ==========  =========  ==========  ======  ======  ===========
level              setup (ps)  hold (ps)  port skew   slew    IR      cells
=================  ==========  =========  ==========  ======  ======  ===========
gcd_row            +11.9       +2.5       35.9 ps     27.2    0.99%   47,240
gcd_outer          +59.4       +7.3       7.2 ps      42.5    0.47%   26,080
garonne_gcd        +0.4        +8.2       50.2 ps     40.6    0.96%   14,129
gcd_row_eco        +12.1       +9.4       36.1 ps     27.9    0.99%   48,041
garonne_gcd_eco    +0.4        +8.2       50.2 ps     40.6    0.96%   14,129
=================  ==========  =========  ==========  ======  ======  ===========

Slack is the worst over modes and corners (hold at FF), the slew is the
clock pins' at TT in ps, cells are the level's own placed cells. These
are the figures of build a (``gcd_row``, ``gcd_outer``), build b (the
top) and trial eco-p (the ECO row) in the run record "Top: the
partitions' clock pins and the port registers' clock". The ECO row's
change: 1,530 cells added (116 of them the hold stage's delay cells), 729
removed, 0 moved, 4,653 nets rerouted (the ECO's own goal: 5,000); its
hold at FF, +9.37 ps, meets the goal of +7.3 ps.

To renew ``runs/signoff.csv`` where the figures moved, ``signoff run
signoff/NAME.toml --record`` ran on the release run's databases from a
second clone of the same commit whose ``build`` pointed at the run's
(``--out`` outside it), for ``gcd_outer`` and ``gcd_row`` beside the run
and for ``garonne_gcd_eco`` after it; each gave SIGNOFF PASS with the
figures above.

Flat timing
-----------

``make flat-timing`` and ``make flat-timing-eco`` in the run (reports in
``runs/flat/release-1.2`` and ``runs/flat/release-1.2-eco``), worst slack
in ps, setup / hold:

=========================  =============  =============  ============  ============
hierarchy                  func SS        func FF        shift SS      shift FF
=========================  =============  =============  ============  ============
frozen rows                +0.4 / +16.3   +212.9 / +4.4  +636.8/+16.3  +881.2/+4.4
ECO rows                   +0.4 / +16.3   +212.9 / +7.3  +636.8/+16.3  +881.2/+7.3
=========================  =============  =============  ============  ============

All 31,434 register clock pins have both edges in every mode and corner.
The worst hold with the frozen rows is the scan link
``u_row1/fill_data[103]/SI`` (+4.40 ps at FF), with the ECO rows the
outer partition's ``u_label_store/u_best_store/u_macro/addr_in[1]`` (+7.29
ps, its own sign-off's worst hold); the worst setup is the top's
``nd_data[26]`` input path (+0.39 ps). These equal the figures of the flow's
extraction in ``runs/flat/clock-b`` to the 0.1 ps.

Own checks
----------

The run's summary (``scripts/release_summary.py``, copied to
``runs/release/1.2/summary.txt``)::

   item                     result  note
   build-signoff            PASS    exit 0
   eco-markers              PASS    exit 0
   scan-garonne_gcd         PASS    exit 0
   scan-gcd_row             PASS    exit 0
   scan-gcd_outer           PASS    exit 0
   scan-gcd_row_eco         PASS    exit 0
   scan-garonne_gcd_eco     PASS    exit 0
   clock-tree               PASS    exit 0
   clock-tree-eco           PASS    exit 0
   slvt-garonne_gcd         PASS    exit 0
   slvt-gcd_row             PASS    exit 0
   slvt-gcd_outer           PASS    exit 0
   slvt-gcd_row_eco         PASS    exit 0
   floorplan-garonne_gcd    PASS    exit 0
   floorplan-gcd_row        PASS    exit 0
   floorplan-gcd_outer      PASS    exit 0
   handoff                  PASS    exit 0
   handoff-check            PASS    exit 0
   budget-use               PASS    exit 0
   fourstate                PASS    exit 0
   label-loop               PASS    exit 0
   eco-bench                PASS    exit 0
   eco-cases-frozen         PASS    exit 0
   signoff gcd_row          PASS    SIGNOFF PASS
   signoff gcd_outer        PASS    SIGNOFF PASS
   signoff garonne_gcd      PASS    SIGNOFF PASS
   signoff gcd_row_eco      PASS    SIGNOFF PASS
   signoff garonne_gcd_eco  PASS    SIGNOFF PASS
   flat-timing slack        PASS    setup +0.4 ps, hold +4.4 ps
   flat-timing-eco slack    PASS    setup +0.4 ps, hold +7.3 ps
   RELEASE PASS: 0 of 30 items failed

``handoff-check`` compared 2,403 pins in each mode and corner with no
problem; models are optimistic by up to +215.9 ps of setup at
``u_row3/llr_data[169]`` and +60.1 ps of hold at ``u_row2/seq_done``, and
the flat sessions find 343 cell pins over the 320 ps transition limit at
SS, all on the top's nets into the partitions (release 1.1: 332, worst
1,158 ps; now worst 978 ps). ``budget-use`` lists 10 misses, the five
partition ``scan_in`` pins in shift at SS and at FF (release 1.1: 12; the
``u_row1/scan_out`` and ``u_row1/scan_in`` hold misses are gone). Both
tables are in the integration note.

Not run
-------

The frozen top's TT corner is in sign-off only; flat timing runs SS and
FF. The README's figures, the integration note's and the release note's
come from this run; nothing in them was taken from the trees of builds
a, b and trial eco-p.
