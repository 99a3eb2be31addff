Release 1.1: the release run from a clean checkout
===================================================

This record covers the release run of Garonne-GCD 1.1: ``make -j4
signoff`` at commit ``58eeba6``, in a fresh clone of the repository whose
``build`` folder did not exist, so that every level, the late ECO and its
hold stage included, was built again from committed files, then signed off
with ``signoff run --release`` and checked by the project's own scripts. It
started at 06:43 and its last item ended at 12:27 (UTC, 2026-12-26):
5 hours 43 minutes, the builds and sign-off runs 5 hours 3 minutes of them (to 11:46).

Changes against release 1.0's run
---------------------------------

Commit ``58eeba6`` differs from release 1.0's run (commit ``e091ca0``) in
the late ECO's hold stage, the pin access query of the marker rounds
instead of the list of four nets, the memory shares of the heavy steps
(``scripts/memory_slot.py``), the corrected SEQ Liberty copies for flat
timing and the clock tree reports, and two new own checks in the release
run (``handoff-check``, ``budget-use``), whose items run in four lanes
(release note, section "Release 1.1").

Builds
------

Stage stamps of the run (UTC; each stage's time from the stamp before it
in the same level, at the level's pinned threads: 8 for ``gcd_row`` and
the top, 4 for ``gcd_outer``, 6 for the ECO):

==================================  ========  ===========================
stage                               done at   note
==================================  ========  ===========================
``gcd_row`` through global route    07:01
``gcd_row`` detailed route          07:46     45 minutes, peak 16.2 GB
``gcd_row`` final, abstract         07:50
``gcd_outer`` detailed route        08:12     79 minutes, peak 9.5 GB
``gcd_outer`` final, abstract       08:14
top through global route            08:24
top detailed route                  08:52     28 minutes, peak 16.8 GB
top's routing ECO (two passes)      10:06
top final                           10:09
ECO patch, frozen markers           07:57
ECO first round                     09:00     63 minutes, peak 15.9 GB
ECO marker round, fill, timing      10:03     63 minutes, peak 15.0 GB
ECO hold stage                      10:52     49 minutes, peak 15.3 GB
ECO final                           10:55
ECO abstract                        10:56
top with the ECO rows, abstract     11:01
==================================  ========  ===========================

The ECO's marker round routed the same 183 nets as release 1.0's, and the
pin access query added the four that release 1.0 had listed by name::

   clean_rounds: 183 nets to route again, 94 of them kept by the ECO until now
   stray_access: 4 of 47527 kept nets can stop the router: 167092 contacts with a pin, 4 off their class's access points, 4 with none in a gcell around them (167753 preferred access points checked)
   clean_db: router's count 0

There was no DRT-1231 stop. The hold stage wrote the same lines as trial
hold-b (``diff`` of its ``hold:`` lines: none): 73 endpoints under the 10
ps margin, 67 delay cells, six ``out_flip_w`` endpoints kept for setup;
its round 0 routed the 134 nets of the delay cells::

   clean_rounds: 134 nets of build/flow/results/asap7/gcd_row/eco/hold/5_5_hold_nets.txt to route in round 0
   stray_access: 0 of 47643 kept nets can stop the router: ...
   clean_db: router's count 0
   clean_rounds: no new marker after 0 rounds

Databases compared with ``cmp``: the ECO row's routed database before
and after the hold stage, its final database and final netlist are the
same files, byte for byte, as trial hold-b's (which sign-off read for the
figures of commit ``d5d785a``); the final databases of ``gcd_row`` and
``gcd_outer`` are the same as release 1.0's. The top's final database
differs as a file from release 1.0's from global route on, but writes
the same DEF (``write_def`` of both, compared: no difference) and the
same final netlist; the global route logs differ only in run times.
The top's netlist with the ECO rows and the ECO row's routed database
before the hold stage are release 1.0's, byte for byte. The run's flat
timing reports (frozen and ECO hierarchy), hand-off check tables and
budget tables are the same files as those of trial hold-b's build, whose
ECO reports are in ``runs/flat/hold-b``; the frozen hierarchy's reports
are copied to ``runs/flat/release-1.1``.

Memory
------

Each heavy step's share, its wait for the shares and its peak, from
``build/memory`` (``build/release/memory.txt``):

==============================  ======  ========  ========  =======
step                            share   waited    wall      peak
==============================  ======  ========  ========  =======
``gcd_row`` route               18 GB   0         45 min    16.2 GB
``gcd_outer`` route             11 GB   0         79 min    9.5 GB
top route                       19 GB   0         28 min    16.8 GB
ECO first round                 20 GB   1 min     62 min    15.9 GB
ECO marker round                20 GB   0         63 min    15.0 GB
ECO hold stage                  20 GB   0         46 min    15.3 GB
sign-off ``gcd_row``            22 GB   0         9 min     16.7 GB
sign-off ``gcd_outer``          18 GB   0         8 min     17.4 GB
sign-off ``garonne_gcd``        23 GB   41 min    24 min    21.3 GB
sign-off ``gcd_row_eco``        22 GB   19 min    8 min     19.3 GB
sign-off ``garonne_gcd_eco``    23 GB   0         24 min    20.7 GB
==============================  ======  ========  ========  =======

The budget is 42 GB (the machine's 47 GB less 5). The frozen top's
sign-off waited 41 minutes, while the ECO's hold stage held 20 GB, and the
ECO row's sign-off 19 minutes for the frozen top's; the latter wait is on
the run's longest chain. Every peak stayed under its share; the closest
were the outer partition's sign-off (17.4 of 18 GB) and the top's (21.3 of
23 GB).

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
``runs/signoff.csv``. Every recorded figure equals its row there, to the
row's six significant digits:

=================  ==========  =========  ==========  ======  ===========
level              setup (ps)  hold (ps)  port skew   IR      cells
=================  ==========  =========  ==========  ======  ===========
gcd_row            +12.0       +7.3       43.7 ps     0.99%   47,038
gcd_outer          +55.4       +8.3       26.3 ps     0.47%   26,221
garonne_gcd        +13.5       +10.2      51.3 ps     0.92%   14,355
gcd_row_eco        +11.5       +8.1       44.7 ps     0.99%   47,791
garonne_gcd_eco    +13.5       +10.2      51.3 ps     0.92%   14,355
=================  ==========  =========  ==========  ======  ===========

Cells are the placed cells of the level itself (the top's own). The ECO
row's change: 1,482 cells added (67 of them the hold stage's delay cells),
729 removed, 0 moved, 4,778 nets rerouted (the ECO's own goal: 5,000);
its hold at FF, +8.126 ps, meets the new goal of +7.3 ps.

Own checks
----------

The run's summary (``scripts/release_summary.py``, copied to
``runs/release/summary.txt``)::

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
   flat-timing slack        PASS    setup +12.0 ps, hold +3.4 ps
   flat-timing-eco slack    PASS    setup +11.5 ps, hold +3.7 ps
   RELEASE PASS: 0 of 30 items failed

The two new items, ``handoff-check`` and ``budget-use``, ran in the release
run for the first time; their tables equal those in the integration note.

