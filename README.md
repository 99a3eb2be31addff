# Garonne-GCD

Garonne-GCD is a soft-decision decoder for the generalized concatenated code
of an enterprise SSD controller. It takes three NAND sensing reads of a 2 KB
codeword, merges them into 3-bit LLRs, decodes the 128 rows with a Chase
decoder in four row partitions, corrects the row labels of three code levels
with Reed-Solomon codes in an outer partition, and returns the corrected
codeword with a status word. It is built in ASAP7 at 850 MHz as three
levels: the top `garonne_gcd`, four instances of `gcd_row` and one
`gcd_outer`, with 16 SRAM macros in all.

<img src="runs/img/gcd_row_route.png" width="220" alt="gcd_row routed, metals M2 to M6">

The row partition `gcd_row` routed, from its GDS: the two LLR banks
stacked on the west edge with their pins facing east, the candidate SRAM on
the south edge, pins of the partition on the east edge, square at 56%
(third layout, frozen RTL).

## Targets and results

Release 1.1 is made and signed off: its release run (run record
"Release 1.1: the release run from a clean checkout"), `make -j4 signoff`
at commit `58eeba6` in a fresh clone with an empty build folder, gave
SIGNOFF PASS with `signoff run --release` on all five configurations and
passed every own check (`RELEASE PASS: 0 of 30 items failed`). The figures below come from that run unless a row names
another source. What changed from release 1.0 (commit `d4502ea`, its
release run at `e091ca0`) is in `doc/release_notes.rst`. Slack is
sign-off's with OCV and uncertainty.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at most 1,024 cycles a codeword | 920 cycles | bench run `test=workload` (`FIGURE codeword_cycles`) |
| core clock | 1.176 ns at SS, 5% OCV, 35 ps setup uncertainty | gcd_row +12.0 ps (ECO row +11.5 ps), gcd_outer +55.4 ps, top +13.5 ps (also with the ECO rows) | release 1.1 run's sign-off (`--release`) |
| hold | met at every corner | gcd_row +7.3 ps (ECO row +8.1 ps, +1.6 ps before the hold stage), gcd_outer +8.3 ps, top +10.2 ps (also with the ECO rows), all at FF | same runs |
| clock slew | 60 ps at TT | gcd_row 25.1 ps (ECO row 25.1 ps), gcd_outer 30.3 ps, top 29.5 ps | same runs |
| port-register skew | 5% of the period or 30 ps | partitions met; top 51.3 ps at SS (also with the ECO rows), 49.7 ps at TT, 47.7 ps at FF, none of 175 port registers over | same runs |
| slew, capacitance | Liberty and SDC limits | no pin over at any level | same runs |
| label loop | at most 5 cycles each way | 2 cycles forward, 2 back | bench monitor (`FIGURE label_forward_cycles`, `reliability_return_cycles`), `scripts/check_label_loop.py` |
| gcd_row size | 44,000 cells in its limits (first estimate 22,000) | 41,977 cells synthesized, 47,133 placed; after the ECO 41,913 synthesized (patched RTL), 47,791 placed (1,482 cells added, 67 of them the hold stage's delay cells) | third layouts: flow synthesis of the frozen RTL as sign-off counts it, and the final netlist (run f); ECO row: release 1.1 run's sign-off |
| gcd_outer size | 38,000 cells in its limits (first estimate 19,000) | 23,946 synthesized, 26,103 placed | the same, run c |
| top's own logic | 22,000 cells in its limits (first estimate 11,000) | 9,716 synthesized, 14,355 placed | top full sign-off run (seventh layout) |
| whole design | about 118,000 placed cells (first estimate) | 201,579 synthesized, 229,174 placed | the rows above, the row partition four times (third layouts) |
| starting utilization | 56% in both partitions | 56.1% and 56.0% in the frozen outlines | `flow/*/outline.mk`, specification section "RTL freeze" |
| die area | fixed at RTL freeze | 145 x 632.61 um = 91,728 um2, at every level's goal | specification section "RTL freeze", sign-off goals |
| routing | no overflow, no DRC marker | no overflow, no marker at any level, the ECO row included | release run's sign-off |
| DRC, LVS | clean | clean at every level, the ECO row and the top with it included | release run's sign-off |
| IR drop | top 2%, partitions 1% (3% per rail in all) | gcd_row 0.99% (ECO row 0.99%), gcd_outer 0.47%, top 0.92% (VDD, also with the ECO rows) and 0.80% (VSS) | release run's sign-off |
| power | (figure only) | gcd_row 19.9 mW, of which 11.9 mW in its three SRAMs (ECO row 20.0 mW); gcd_outer 10.8 mW, of which 7.9 mW in its SRAMs; top 101.8 mW (102.0 mW with the ECO rows), of which 98.3 mW is what sign-off counts as macros there: the four row partitions, the outer partition and the two stash SRAMs (4.9 mW); the top's own cells 3.5 mW; all on the bench workload at TT | release run's sign-off (`macro_power_mw` and its instance list) |
| SLVT share | at most 28% of cells per level | 0.60% row (280 of 47,038), 0.62% ECO row (296 of 47,791), 0.42% outer, 0.77% top (111 of 14,355), final netlists | `scripts/check_slvt.py`, release run |
| channels | at most 10 um | 5 um, no cells | `scripts/check_floorplan.py`, release run |
| coverage | 90% of lines and branches | every level passes sign-off's coverage check | `signoff run` at each level, in CI |
| mutants | sign-off's bars | pass at every level, the ECO row included | release run's sign-off |
| scan | every flop on a chain, chains shift | every level's final netlist shifts, and so do the ECO row's and the top's with it (31,418 flops on chains) | `scripts/scan_shift.py`, release run |
| flat timing | as each level | met in both modes at SS and FF, every register clocked in both: func setup +12.0 ps and hold +20.0 ps at SS, hold +3.4 ps at FF; with the ECO rows func setup +11.5 ps, hold +20.0 ps at SS and +3.7 ps at FF; shift setup +631.4 ps and hold +20.0 ps at SS, +881.0 ps and +3.7 ps at FF (+3.4 ps with the frozen rows) | `make flat-timing` and `flat-timing-eco` in the release 1.1 run (`runs/flat/release-1.1`; its ECO reports are the same files as `runs/flat/hold-b`) |
| hand-off views | read back as an integrator reads them | 2,403 partition pins timed through the models and flat in each mode and corner, no missing view, unlinked instance, unread line or unconstrained pin; models up to 246.3 ps optimistic (setup, `u_row3/llr_data[92]`) | `make handoff-check` in the release 1.1 run |
| budgets against use | every partition port within its budget | 12 misses: nine `scan_in` and one `scan_out` in shift by 4.8 to 117.5 ps, `u_row1/scan_in` hold 4.5 ps (func) and 4.4 ps (shift) at FF; flat timing met on all | `make budget-use` in the release 1.1 run |
| flat slew | Liberty limits (320 ps) | 332 row input pins over at SS (worst 1,158 ps at `u_row3/llr_data[92]`), none over capacitance | `make handoff-check` in the release 1.1 run; open |

The design is about twice its first estimate of 118,000 placed cells. The
lanes are larger than planned (5,652 cells alone against 3,500), the flow
maps for speed at 850 MHz (slow corner, LVT only, no full-adder cells),
and layout adds scan flops and hold buffers. The specification's section
"Size" gives the corrected plan per unit and per level. The row partition
leaves 2,023 cells under its limit's 44,000 for the late ECO. It is 116 x
117.45 um, square, against a planned 84 x 93 um: at 84 um wide it did not
route (run record of the square row). The die is 145 x 632.61 um against
113 x 520 um. `N_LANES` is 4, the fewest lanes that the row control
accepts (run record "Lane count: the workload at three lanes").

## Status

Since release 1.1, every level's SDC derates the SRAM views' setup and
hold checks by 10% as well as their delays (commit `5c19405`); release
1.1's SDC derated only the delays, so its figures at SRAM inputs are up to
5 ps better than the constraint says. The figures in this file are still
release 1.1's: no release of the derated constraints is made. Their first
build, `make -j4 signoff` at `5c19405` in a fresh clone (run record
"Constraints: the SRAM views' checks derated"), changed every layout and
gave SIGNOFF PASS with `--release` on `gcd_row` (setup +11.9 ps, hold
+2.5 ps) and `gcd_outer` (+59.4 ps, +7.3 ps), SIGNOFF FAIL on the top
(port-register skew 75.1 ps at SS against 58.8 ps) and a flat hold miss
at FF (-14.9 ps, in `u_row1`). At every level each SRAM input's worst
slack moved by the 5 ps of the check and none misses.

Both misses are mended in the top's tree hook (commit `b5fb581`; run
record "Top: the partitions' clock pins and the port registers' clock"):
each partition's clock pin gets a buffer of its own beside it (the tree
had reached `u_row1/clk` over 39 ps of wire with 130 ps of slew at FF,
and the row's tree divides at its pin), and a port register later than
half the limit loses the delay buffers nearest it. The top built with it
on the same partitions gives SIGNOFF PASS (`--record`): setup +0.4 ps,
hold +8.2 ps, port skew 50.2 ps; flat timing on the flow's extracted
parasitics is met in both modes at SS and FF (func hold +4.4 ps at FF
with the frozen rows, +7.3 ps with the ECO rows; setup +0.4 ps). The late ECO's hold stage now starts from its
first routing round and shares one routing round with the marker rounds
(commits `bf0ac0d`, `2456a73`): trial eco-p gave the ECO row SIGNOFF PASS
(`--record`; setup +12.1 ps, hold +9.4 ps, 1,530 cells added, 729
removed, 4,653 nets rerouted) with the stage in 71 minutes instead of
some 145. The release run, estimated from these parts at about 5 hours 30
minutes on this machine, has not run.

Release 1.1 is made and signed off: the release run at commit `58eeba6`
(run record "Release 1.1: the release run from a clean checkout", summary
in `runs/release/1.1/summary.txt`, release note in
`doc/release_notes.rst`) rebuilt every level, the late ECO and its hold
stage from committed files in an empty build folder, gave SIGNOFF PASS
with `signoff run --release` on `gcd_row`, `gcd_outer`, `garonne_gcd`,
`gcd_row_eco` and `garonne_gcd_eco`, and passed all 30 of its items. It ran from 06:43 to
12:27 UTC on 2026-12-26 (5 hours 43 minutes) with its heavy steps held to the
machine's memory (largest peak 21.3 GB, the frozen top's sign-off). Its
ECO row is the same database, byte for byte, as trial hold-b's, and its
partitions are release 1.0's. Release 1.0 (commit `d4502ea`, release run
at `e091ca0`, run record "Release 1.0: the release run from a clean
checkout") stays buildable from its commit; a second clean run of it at
`d4502ea` failed one item when the kernel stopped the frozen top's
routing check for memory, which release 1.1's memory shares prevent.
`signoff/pending` has no row.

Closed: the specification, interface and design review table; the
reference model and its vectors; the RTL at full size with all 16 SRAM
macros, frozen (specification, section "RTL freeze", from commit
`d94ba1f`, with one post-freeze change with its report: every unit's
reset register at the top kept through synthesis); the top-level
testbench (twelve runs; with the ECO, the list rule's ties, saturation and
hard-decision tie cases run as one set, 920 cycles a codeword); the
four-state run; coverage and mutants at every level; constraints for both
modes; every level through GDS with a full sign-off run. The top's
routing ECO routes every signal net again, and runs a second pass when
the first leaves a setup or hold miss (run records "Top, seventh layout:
clock repeaters taken out" and "Top, seventh layout: a second routing ECO
pass").

The late ECO of the list selector (run records "Late ECO: a functional
match of the cone patch (trial eco-o)", "Late ECO: marker rounds in the
routed database", "Late ECO: routing of the row partition's changed
nets" and "Late ECO: hold at FF in the row partition") is closed: the
cone patch reuses frozen nets by function, proved by ABC's `cec`, each
marker round runs the router's passes 0 to 6 after routing again the kept
nets that `flow/eco/stray_access.py` finds would stop it on DRT-1231, and
a hold stage puts a delay cell before every endpoint under the flow's 10
ps margin at FF on the routed row's extracted parasitics. The ECO row
gives SIGNOFF PASS with 1,482 cells added, 729 removed, none moved, 4,778
nets rerouted against the ECO's own goal of 5,000, no routing or DRC
marker, setup +11.5 ps, hold +8.1 ps (goal +7.3 ps, the frozen row's),
equivalence with the patched RTL, and the frozen outline, pins, pin order
and SRAM placement; the top with the ECO row in its four places gives
SIGNOFF PASS (setup +13.5 ps, hold +10.2 ps, port skew 51.3 ps, IR
0.92%). Flat timing with the ECO rows is met in both modes at SS and FF
(hold +3.7 ps at FF, frozen rows +3.4 ps); scan shift, SLVT and the own
marker check pass on the ECO netlists; the saturation and tie cases pass
on the patched RTL and fail on the frozen one. The hand-off (`make
handoff`) gives the design after the ECO, and `make handoff-check` reads
its views back with no problem.

Open:

- Release 1.2 (the derated constraints) is not made: its release run
  (`make -j4 signoff` in a fresh clone) has not run. Its parts ran in
  separate trees on 2026-12-27 (builds a and b, trial eco-p); the top
  with the ECO rows, its sign-off, the hand-off views and check, the
  budget tables and the other release items have not run on the new
  layouts.
- The new top meets setup by 0.4 ps (`nd_data[26]` to
  `u_merge.word_data_q[26]`): three of the delay buffers that the
  port-register step took out fed the tree of 183 registers, the read
  merge's word registers among them, which all moved earlier. A narrower
  step (only buffers whose port registers all stand late) is not written.
  The earliest port registers stand about 50 ps before the mean at the
  tree (placement estimate; sign-off's worst 50.2 ps, limit 58.8 ps).

Open in release 1.1 (none of them fails a check):

- Flat timing finds 332 input pins of the row partitions over the kit's
  320 ps transition limit at SS (329 on `llr_` nets, worst 1,158 ps at
  `u_row3/llr_data[92]`, from one INVx4 in the top that feeds `u_row2`
  and `u_row3`). The partitions' models carry no transition limit on their
  inputs, so the top's sign-off does not see them. The cause is the top's
  long nets (the worst 66 fF and 10.9 kOhm of wire from one INVx4). Trial
  slew-a (run record "Top: a transition limit on the partitions' input
  pins") set the kit's 320 ps as a limit on every pin of the top and left
  no partition pin over it at global route (277 in the released top's
  database there); it is not routed or signed off, and it needs a new top
  layout and release. doc/integration.rst has the table.
- The partitions' Liberty models have scalar setup and hold constraints,
  so they read the row inputs up to 246.3 ps too well where the top's edges
  are slow (same pins). Flat timing is met.
- Twelve budget misses, none a timing miss: nine partition `scan_in` pins
  and `u_row1/scan_out` use more than the 4 ns shift budget (the top's own
  `scan_in` ports take 4 ns outside), and `u_row1/scan_in` takes 4.5 ps of
  hold below the partition's budget of 0 at FF.
- Six `out_flip_w` flops in the ECO row keep 8.1 to 10.0 ps of hold at FF,
  under the flow's 10 ps margin: a delay cell there cost 0.16 ps of setup
  on the row's worst path beside them (trial hold-a).
- The DRT-1231 query covers the case that stopped the router so far (a
  kept wire's end on a pin, on a gcell line, with the pin's access points
  on the other side); a stop of another kind would still fall to the
  retry loop, 10 to 30 minutes a stop.
- `N_LANES` 3 is outside the row control's range, so "4 is the fewest
  lanes that meet 1,024 cycles" rests on estimates (run record "Lane count").
- The outer partition keeps row reliabilities only as erasure-candidate
  bits and stores no reliabilities in its SRAM, which the requirements'
  outer partition description lists; nothing would read them.
- Coverage points that no port can reach are listed in the design review
  document's coverage section.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, SRAM and clock gate wrappers, synchronizers), `row/`, `outer/`, `top/`, `models/` (SRAM simulation models) |
| `tb/` | the top-level self-checking testbench and the four-state testbench |
| `model/` | the Python reference model and the vector generator |
| `tests/` | model tests, unit testbenches, generated vectors in `tests/cases/` |
| `constraints/` | SDC of each level, both modes |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts of each level |
| `signoff/` | sign-off configuration of each level, the specification's limits, and the pending list |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `runs/` | run table, run records and layout pictures |
| `scripts/` | the project's own checks and helper scripts |

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, and
Python 3 with pytest.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model, unit, check and scan-shift tests (pytest), every bench
run with the label loop check, `signoff run --only lock,design,bench,coverage`
at every level with mutants at the top, `signoff run --early` at every level,
`gcd_row` through placement, and the floorplan check.

The flow, in `build/flow/`: `make LEVEL-STAGE` for each level (`gcd_row`,
`gcd_outer`, `garonne_gcd`) and stage (`synth`, `floorplan`,
`global_place`, `place`, `cts`, `grt`, `route`, `eco` for the levels in
`ECO_LEVELS` (the top), `final`), each redone when
the content of its inputs changes, at a thread count pinned per level. `make handoff` builds every level and
writes its hand-off views (next section). `make signoff-full` runs the full
sign-off of every level and renews `runs/signoff.csv`, `make flat-timing`
times the whole hierarchy in sta from those runs (`make flat-timing-eco`
with the late ECO's row and top runs, into `build/flat-eco/`), `make
clock-tree` writes each level's clock arrival and skew at SS, TT and FF
into `build/clock-tree/` (`make clock-tree-eco` for the ECO's runs), and
`make bumps` renews the top's IR feed points. `make handoff-check`
times the top through the hand-off views (the partitions' Liberty models,
the top's netlist, SPEF and SDC) in a fresh sta session per mode and
corner and compares each partition pin group with flat timing, and `make
budget-use` compares every partition port's budget with what the top uses
in flat timing (next section). Flat timing, the clock tree reports and
these two read the kit's SEQ Liberty through copies without the condition
on the clock gates' clock arc (`make seq-liberty`, into `build/liberty/`):
with `scan_en` held high, sta otherwise lost the clock at every gate, and
the shift mode timed only ungated registers. `ABSTRACT_STAGE=5_1_grt` starts the top
from the partitions' globally routed databases. Own checks:
`scripts/check_slvt.py LEVEL`, `scripts/check_label_loop.py`,
`scripts/scan_shift.py LEVEL`, `scripts/check_floorplan.py LEVEL`. Other
targets: `make outlines`, `make pictures`, `make route-pictures`,
`make eco-picture` (the late ECO's change on the row), `make eco-markers`
(the router's rule check over the whole ECO row against the frozen row's,
failing on any marker between two nets that the ECO added and that a
check of a box of its own finds again; about 15 minutes),
`make gcd_row_eco-route1` (the late ECO's edits and first routing round),
`make gcd_row_eco-except` (writes the ECO row configuration's except list
from the edit step's list of removed gates; make checks it before the ECO
row's sign-off), `make gcd_row_eco-hold` (hold at FF on the first round's
routed row, `flow/eco/hold.tcl`, then the marker rounds, which begin with
the router's check over the whole row and route the delay cells' nets and
those of the standing markers in one round, each round first routing
again the kept nets that `flow/eco/stray_access.py` finds would stop the
router on DRT-1231; then fill and timing), `-final` and `-abstract` (the
late ECO on the routed row),
`make garonne_gcd_eco-final` and `-abstract` (the top with the ECO rows),
`scripts/bench.sh` (the testbench alone) and `scripts/fourstate.sh`.
Vectors are regenerated by `python3 model/make_vectors.py`.

The release run, outside CI, which took 5 hours 43 minutes on the machine of release 1.1's run (15 cores, 47 GB; release 1.0's, without the hold stage, 4 hours 37 minutes). The builds of commit `5c19405` ran 1.3 to 1.5 times slower on the machines of 2026-12-26 and 27, where that schedule would need some 7 hours; the schedule below, with the late ECO's merged hold stage, is estimated from its parts at about 5 hours 30 minutes there (run record "Top: the partitions' clock pins and the port registers' clock") and has not run as a whole:

    make -j4 signoff

Its heavy steps run through `scripts/memory_slot.py`, which holds the sum
of their shares under the machine's memory less 5 GB and records each
step's peak and wall time in `build/memory` (`build/release/memory.txt`).
Peaks in release 1.1's run: detailed routing 16.2 GB (`gcd_row`), 9.5 GB
(`gcd_outer`) and 16.8 GB (top); the ECO's rounds and hold stage 15.0 to
15.9 GB; sign-off 16.7 GB (`gcd_row`), 17.4 GB (`gcd_outer`), 21.3 GB
(`garonne_gcd`), 19.3 GB (`gcd_row_eco`) and 20.7 GB (`garonne_gcd_eco`);
in the build of `5c19405` the outer partition's sign-off 18.2 GB and the
top's 22.0 GB. The largest share is 23 GB, so the run needs a machine of
at least 28 GB; on 47 GB two top-level sign-off runs never run side by
side, and the late ECO's share (19 GB) fits beside the top's sign-off.

It rebuilds every level through GDS, the late ECO's row and top included,
and runs the full sign-off of all five (`signoff-full-gcd_row`,
`-gcd_outer`, `-garonne_gcd`, `-gcd_row_eco`, `-garonne_gcd_eco`) with
`signoff run --release`, in one make call under its `-j`, so that the two
partitions build side by side and the ECO beside the top; the late ECO's
stages take 7 and 9 threads, what the top leaves. Beside that call
from the start run the four-state run, the label loop check, every bench
run on the ECO's RTL (`eco-bench`) and the ECO cases against the frozen
RTL (`eco-cases-frozen`), the last two in copies of their own. Inside
it, once the frozen top is signed off, run scan shift, flat timing, the
clock tree reports, the SLVT and floorplan checks of the frozen design;
once the ECO's layouts and views are done, scan shift and SLVT on the ECO
netlists, the own marker check of the ECO (`eco-markers`) and the hand-off
views; the heavy ones through their memory shares. After it three lanes
run side by side: flat timing and the clock tree reports of the ECO
hierarchy; `handoff-check`; `budget-use`. A failing item does not stop the others. Each item's log and exit
status go to `build/release/`, and the run ends with a table of every
item and exits nonzero if any failed. A sign-off counts only with SIGNOFF
PASS in a `report.json` written by this run, and flat timing only with no
negative setup or hold slack in any mode or corner. The floorplan check
runs on the frozen levels' placements only, since the ECO row is never
placed again and its sign-off keeps the frozen outline, pins and placement.

## Hand-off views

`make handoff` builds every level through its final abstract and writes
what chip integration takes into `build/handoff/LEVEL/`, one folder each
for `gcd_row`, `gcd_outer` and `garonne_gcd`, the block that is placed
four times. It hands off the design after the late ECO: the row
partition's ECO variant (`gcd_row_eco-abstract`), the outer partition,
which the ECO leaves as it is, and the top with the ECO row in its four
places (`garonne_gcd_eco-abstract`; its GDS merges the ECO row's).
`HANDOFF_DESIGN=frozen` hands off the frozen design instead. Each folder's
`SOURCE` names the design and the results folder that it came from.
`make handoff-LEVEL` writes one level. With `HANDOFF_WORK=DIR` the views
are read from another build's flow folder, which is left as it is, and
nothing is built. None of these files is committed.

| file | content |
|---|---|
| `LEVEL.gds` | the flow's layout; the top's has the partitions merged in |
| `LEVEL.lef` | abstract, with obstructions over the whole outline |
| `LEVEL_slow.lib`, `LEVEL_typ.lib`, `LEVEL_fast.lib` | timing models at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C) |
| `LEVEL.v` | final netlist; the top's instantiates the partitions, whose netlists are in their own folders |
| `LEVEL.spef` | parasitics of the final database, from OpenRCX |
| `LEVEL_func.sdc`, `LEVEL_shift.sdc` | the level's constraints as the timer read them with `SIGNOFF_MODE` set to the mode |
| `LEVEL_func_budgets.csv`, `LEVEL_shift_budgets.csv` | each port's direction, clock, reference register, and maximum and minimum input or output delay in ps, with its clock, case value and path exceptions as notes |
| `LEVEL_pins.csv` | every signal pin with its direction, side, layer and position along the edge in um, in order clockwise from the north-west corner |
| `logs/` | the timer sessions, and the SDC as written for the budget tables |

ASAP7 has one set of extraction rules, so one SPEF serves every corner.
Sign-off extracts its own copy for each corner with the same rules and adds
via resistance, and flat timing reads those. Port delays count from the
register that `-reference_pin` names, whose clock arrives nearest the mean
of the level's registers, as the SDC chooses it on the final database. The
budget tables are read from the SDC that the timer wrote, and the reader
stops at any command or option that it does not know.

The views of release 1.1 were written by `make handoff` in its release
run (commit `58eeba6`): the ECO row after the hold stage, the outer
partition and the top with the ECO row. The counts below were taken on
the same views from trial hold-b's build (commit `5a7946d`); the release
run's hand-off check wrote the same tables, file for file. 550 of the ECO row's 551
ports, 248 of the outer partition's 249 and 187 of the top's 189 have
budgets (the clock ports, `clk` and at the top also `rr_clk`, have none),
823 ps in func and 4 ns in shift at every port but the clock, as the
partitions' SDC sets them, and the pin order of each agrees with its final
LEF (551 pins of `gcd_row` and 249 of `gcd_outer`, all on M4 on the east
edge; 189 ports at the top, with 590 ps outside the block at the `hs_`
ports). The top's timing models differ by corner.

`make handoff-check` reads them back as an integrator would (sta, one
session per mode and corner, the top's netlist linked against the
partitions' Liberty, the top's SPEF and the hand-off SDC) and compares
every partition pin with flat timing; `make budget-use` compares every
partition port's budget with what the top uses. Their tables, and what
they found (model optimism at the row inputs, 12 budget misses, slow edges
into the rows), are in `doc/integration.rst`.
