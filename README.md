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

Release 1.2 is made and signed off: its release run (run record
"Release 1.2: the release run from a clean checkout"), `make -j4 signoff`
at commit `0f1ddcc` in a fresh clone with an empty build folder, gave
SIGNOFF PASS with `signoff run --release` on all five configurations and
passed every own check (`RELEASE PASS: 0 of 30 items failed`). The figures below come from that run unless a row names
another source. What changed from release 1.1 (commit `58eeba6`) is in
`doc/release_notes.rst`. Slack is sign-off's with OCV and uncertainty,
and every level's SDC derates the SRAM views' delays and their setup and
hold checks by 10%.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at most 1,024 cycles a codeword | 920 cycles | bench run `test=workload` (`FIGURE codeword_cycles`) |
| core clock | 1.176 ns at SS, 5% OCV, 35 ps setup uncertainty | gcd_row +11.9 ps (ECO row +12.1 ps), gcd_outer +59.4 ps, top +0.4 ps (also with the ECO rows) | release 1.2 run's sign-off (`--release`) |
| hold | met at every corner | gcd_row +2.5 ps (ECO row +9.4 ps, +2.7 ps before the hold stage), gcd_outer +7.3 ps, top +8.2 ps (also with the ECO rows), all at FF | same runs |
| clock slew | 60 ps at TT | gcd_row 27.2 ps (ECO row 27.9 ps), gcd_outer 42.5 ps, top 40.6 ps | same runs |
| port-register skew | 5% of the period or 30 ps | partitions met (gcd_row 35.9 ps, ECO row 36.1 ps, gcd_outer 7.2 ps at SS); top 50.2 ps at SS (also with the ECO rows), 35.6 ps at TT, 28.0 ps at FF, none of 175 port registers over | same runs |
| slew, capacitance | Liberty and SDC limits | no pin over at any level | same runs |
| label loop | at most 5 cycles each way | 2 cycles forward, 2 back | bench monitor (`FIGURE label_forward_cycles`, `reliability_return_cycles`), `scripts/check_label_loop.py` |
| gcd_row size | 44,000 cells in its limits (first estimate 22,000) | 41,977 cells synthesized, 47,240 placed; after the ECO 41,913 synthesized (patched RTL), 48,041 placed (1,530 cells added, 116 of them the hold stage's delay cells, 729 removed) | release 1.2 run's sign-off |
| gcd_outer size | 38,000 cells in its limits (first estimate 19,000) | 23,946 synthesized, 26,080 placed | release 1.2 run's sign-off |
| top's own logic | 22,000 cells in its limits (first estimate 11,000) | 9,716 synthesized, 14,129 placed | release 1.2 run's sign-off |
| whole design | about 118,000 placed cells (first estimate) | 201,570 synthesized, 229,169 placed | the rows above, the row partition four times |
| starting utilization | 56% in both partitions | 56.1% and 56.0% in the frozen outlines | `flow/*/outline.mk`, specification section "RTL freeze" |
| die area | fixed at RTL freeze | 145 x 632.61 um = 91,728 um2, at every level's goal | specification section "RTL freeze", sign-off goals |
| routing | no overflow, no DRC marker | no overflow, no marker at any level, the ECO row included | release run's sign-off |
| DRC, LVS | clean | clean at every level, the ECO row and the top with it included | release run's sign-off |
| IR drop | top 2%, partitions 1% (3% per rail in all) | gcd_row 0.99% (ECO row 0.99%), gcd_outer 0.47%, top 0.96% (VDD, also with the ECO rows) and 0.92% (VSS) | release run's sign-off |
| power | (figure only) | gcd_row 19.9 mW, of which 11.9 mW in its three SRAMs (ECO row 20.0 mW); gcd_outer 10.7 mW, of which 7.9 mW in its SRAMs; top 101.9 mW (102.0 mW with the ECO rows), of which 98.4 mW is what sign-off counts as macros there: the four row partitions and the outer partition at their own runs' figures, and the two stash SRAMs; the top's own cells 3.4 mW; all on the bench workload at TT | release run's sign-off (`macro_power_mw` and its notes) |
| SLVT share | at most 28% of cells per level | 0.57% row (270 of 47,240), 0.59% ECO row (282 of 48,041), 0.41% outer (108 of 26,080), 0.88% top (124 of 14,129), final netlists | `scripts/check_slvt.py`, release run |
| channels | at most 10 um | 5 um, no cells | `scripts/check_floorplan.py`, release run |
| coverage | 90% of lines and branches | every level passes sign-off's coverage check | `signoff run` at each level, in CI |
| mutants | sign-off's bars | pass at every level, the ECO row included | release run's sign-off |
| scan | every flop on a chain, chains shift | every level's final netlist shifts, and so do the ECO row's and the top's with it (31,418 flops on chains) | `scripts/scan_shift.py`, release run |
| flat timing | as each level | met in both modes at SS and FF, every register clocked in both: func setup +0.4 ps and hold +16.3 ps at SS, hold +4.4 ps at FF (scan link `u_row1/fill_data[103]/SI`); with the ECO rows the same setup and SS hold, and +7.3 ps at FF (`u_outer/u_label_store/u_best_store/u_macro/addr_in[1]`); shift setup +636.8 ps and hold +16.3 ps at SS, +881.2 ps and +4.4 ps at FF (+7.3 ps with the ECO rows) | `make flat-timing` and `flat-timing-eco` in the release 1.2 run (`runs/flat/release-1.2`, both hierarchies) |
| hand-off views | read back as an integrator reads them | 2,403 partition pins timed through the models and flat in each mode and corner, no missing view, unlinked instance, unread line or unconstrained pin; models up to 215.9 ps optimistic (setup, `u_row3/llr_data[169]`) | `make handoff-check` in the release 1.2 run |
| budgets against use | every partition port within its budget | 10 misses, all partition `scan_in` pins in shift: five at SS by 19.9 to 71.4 ps, five at FF by 7.7 to 39.8 ps; flat timing met on all | `make budget-use` in the release 1.2 run |
| flat slew | Liberty limits (320 ps) | 343 cell pins on the top's nets into the partitions over at SS (338 on `llr_` nets, worst 978 ps at `u_row3/llr_data[169]`), none over capacitance | `make handoff-check` in the release 1.2 run; open |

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

Release 1.2 is made and signed off: the release run at commit `0f1ddcc`
(run record "Release 1.2: the release run from a clean checkout", summary
in `runs/release/1.2/summary.txt`, release note in
`doc/release_notes.rst`) rebuilt every level, the late ECO and its hold
stage from committed files in an empty build folder, gave SIGNOFF PASS
with `signoff run --release` on `gcd_row`, `gcd_outer`, `garonne_gcd`,
`gcd_row_eco` and `garonne_gcd_eco`, and passed every own check (`RELEASE PASS: 0 of 30 items failed`). It ran from 09:00
to 14:46 UTC on 2026-12-27 (5 hours 46 minutes). Every level's SDC derates the SRAM
views' setup and hold checks by 10% as well as their delays; at every
level each SRAM input's worst slack moved by the 5 ps of the check against
release 1.1 and none misses (run record "Constraints: the SRAM views'
checks derated"). The top's tree hook buffers each partition's clock pin
beside the pin and takes out the delay buffers nearest a port register
that stands later than half the port skew limit (run record "Top: the
partitions' clock pins and the port registers' clock"); the late ECO's
hold stage starts from its first routing round and shares one routing
round with the marker rounds. Release 1.1 (commit `58eeba6`) and release
1.0 (commit `d4502ea`, release run at `e091ca0`) stay buildable from
their commits. `signoff/pending` has no row.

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
gives SIGNOFF PASS with 1,530 cells added (116 of them delay cells), 729
removed, none moved, 4,653 nets rerouted against the ECO's own goal of
5,000, no routing or DRC marker, setup +12.1 ps, hold +9.4 ps (goal +7.3
ps), equivalence with the patched RTL, and the frozen outline, pins, pin
order and SRAM placement; the top with the ECO row in its four places
gives SIGNOFF PASS (setup +0.4 ps, hold +8.2 ps, port skew 50.2 ps, IR 0.96%). Flat timing with the ECO rows is met
in both modes at SS and FF (hold +7.3 ps at FF, frozen rows +4.4 ps; setup +0.4 ps); scan shift, SLVT and the own
marker check pass on the ECO netlists; the saturation and tie cases pass
on the patched RTL and fail on the frozen one. The hand-off (`make
handoff`) gives the design after the ECO, and `make handoff-check` reads
its views back with no problem.

Open (none of them fails a check):

- The top meets setup by 0.4 ps (`nd_data[26]` to
  `u_merge.word_data_q[26]`, an ingress input): three of the delay buffers
  that the port-register step takes out fed the tree of 183 registers,
  the read merge's word registers among them, which all moved earlier. A
  narrower step (only buffers whose port registers all stand late) is not
  written.
- Flat timing finds 343 cell pins on the top's nets into the partitions
  over the kit's 320 ps transition limit at SS (338 on `llr_` nets, worst
  978 ps at `u_row3/llr_data[169]`, from one INVx3 in the top that feeds
  `u_row2` and `u_row3`). The partitions' models carry no transition
  limit on their inputs, so the top's sign-off does not see them. The
  cause is the top's long broadcast nets. Trial slew-a (run record "Top: a
  transition limit on the partitions' input pins") set the kit's 320 ps as
  a limit on every pin of the top and left no partition pin over it at
  global route (277 in release 1.1's top there); it is not routed or
  signed off, and it needs a new top layout and release.
  doc/integration.rst has the table.
- The partitions' Liberty models have scalar setup and hold constraints,
  so they read the row inputs up to 215.9 ps too well where the top's edges
  are slow (same pins). Flat timing is met.
- Ten budget misses, none a timing miss: the five partition `scan_in`
  pins use more than the 4 ns shift budget at SS and at FF (the top's own
  `scan_in` ports take 4 ns outside).
- The memory shares of the top's two sign-off runs (23 GB) lie below
  their peaks in release 1.2's run (23.6 GB frozen, 25.4 GB with the ECO
  rows), so the shares' sum no longer bounds the machine's use by the 5 GB
  they leave; the run had no shortage. Larger shares would make the frozen
  top's sign-off wait for the late ECO's hold stage.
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

The release run, outside CI, which took 5 hours 46 minutes in release
1.2's run (15 cores, 47 GB; release 1.1's, on a faster machine and with
the hold stage apart from the marker rounds, 5 hours 43 minutes):

    make -j4 signoff

Its heavy steps run through `scripts/memory_slot.py`, which holds the sum
of their shares under the machine's memory less 5 GB and records each
step's peak and wall time in `build/memory` (`build/release/memory.txt`).
Peaks in release 1.2's run: detailed routing 16.2 GB (`gcd_row`), 9.6 GB
(`gcd_outer`) and 17.0 GB (top); the ECO's first round 14.3 GB and its
hold stage 16.2 GB; sign-off 17.9 GB (`gcd_row`), 15.7 GB (`gcd_outer`),
23.6 GB (`garonne_gcd`), 19.0 GB (`gcd_row_eco`) and 25.4 GB
(`garonne_gcd_eco`), both top-level runs over their 23 GB shares. The
largest share is 23 GB and the largest peak 25.4 GB, so the run needs a
machine of at least 31 GB; on 47 GB two top-level sign-off runs never run
side by side, and the late ECO's share (19 GB) fits beside the top's
sign-off.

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

The views of release 1.2 were written by `make handoff` in its release
run (commit `0f1ddcc`): the ECO row after the hold stage, the outer
partition and the top with the ECO row. Counted on those views: 550 of the ECO row's 551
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
they found (model optimism at the row inputs, 10 budget misses, slow edges
into the rows), are in `doc/integration.rst`.
