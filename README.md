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

Figures come from the runs named in `runs/runs.rst` and the run records in
`runs/` (the latest: `runs/2026-12-23-third-pass.rst`). Third layouts
(current): every level built by the flow with the frozen RTL, in one clean
build folder (at commit `c9298a4`, `make` finds every stage of them up to
date, the top with `ABSTRACT_STAGE=5_1_grt`: it was laid out on the
partitions' globally routed views, and its final stage and sign-off read
their final views); the sign-off runs are recorded in `runs/signoff.csv`. Slack is sign-off's with OCV and
uncertainty. Nothing is signed off yet.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at most 1,024 cycles a codeword | 920 cycles | bench run `test=workload` (`FIGURE codeword_cycles`) |
| core clock | 1.176 ns at SS, 5% OCV, 35 ps setup uncertainty | gcd_row +28.1 ps, gcd_outer +54.7 ps; top -0.7 ps at one port path and -47.2 ps at the `hs_valid` output (pending) | full sign-off runs of the third layouts |
| hold | met at every corner | gcd_row +6.1 ps, gcd_outer +4.4 ps; top -20.3 ps at FF on 37 scan links in the read merge (pending) | same runs |
| clock slew | 60 ps at TT | gcd_row 45.5 ps, gcd_outer 48.3 ps; top 187 ps on 72 of 2,171 pins (pending) | same runs |
| slew, capacitance | Liberty and SDC limits | partitions: no pin over; top: 14 slew pins at SS, worst 371 ps (pending) | same runs |
| label loop | at most 5 cycles each way | 2 cycles forward, 2 back | bench monitor (`FIGURE label_forward_cycles`, `reliability_return_cycles`), `scripts/check_label_loop.py` |
| gcd_row size | 44,000 cells in its limits (first estimate 22,000) | 41,977 cells synthesized, 47,133 placed | third layouts: flow synthesis of the frozen RTL as sign-off counts it, and the final netlist (run f) |
| gcd_outer size | 38,000 cells in its limits (first estimate 19,000) | 23,946 synthesized, 26,103 placed | the same, run c |
| top's own logic | 22,000 cells in its limits (first estimate 11,000) | 9,725 synthesized, 14,539 placed | the same, run c |
| whole design | about 118,000 placed cells (first estimate) | 201,579 synthesized, 229,174 placed | the rows above, the row partition four times |
| starting utilization | 56% in both partitions | 56.1% and 56.0% in the frozen outlines | `flow/*/outline.mk`, specification section "RTL freeze" |
| die area | fixed at RTL freeze | 145 x 632.61 um = 91,728 um2 | specification section "RTL freeze" |
| routing | no overflow, no DRC marker | no overflow; top 0 markers; one M4 spacing marker in each partition at the lowest data pin of its lower mirrored SRAM (pending) | run record "Third pass" |
| DRC, LVS | clean | clean at every level | full sign-off runs |
| IR drop | top 2%, partitions 1% (3% per rail in all) | gcd_row 0.99%, gcd_outer 0.47%; top 2.82% (VDD), 2.92% (VSS) at `u_row3` (pending; 1.86% on the second layouts) | full sign-off runs |
| power | (figure only) | gcd_row 19.9 mW, gcd_outer 10.7 mW, top 102.0 mW (100 mW of it the SRAM macros' figure) on the bench workload | full sign-off runs |
| SLVT share | at most 28% of cells per level | 0.56% row, 0.47% outer, 0.54% top, final netlists | `scripts/check_slvt.py` |
| channels | at most 10 um | 5 um, no cells | `scripts/check_floorplan.py` |
| coverage | 90% of lines and branches | gcd_row 100% / 98.9%, gcd_outer 99.6% / 99.1%, top 99.3% / 98.1% | `signoff run` at each level, in CI |
| mutants | sign-off's bars | 96.7% killed, 90% in control logic | top full sign-off run |
| scan | every flop on a chain, chains shift | every level's final netlist shifts: 6,533 (row), 3,109 (outer), 31,412 flops at the top on 8 chains | `scripts/scan_shift.py` |
| flat timing | as each level | partition paths +27.9 ps setup at SS; setup -161.7 ps at the `hs_valid` output, hold -96.9 ps at SS (from `scan_in[6]`) and -45.7 ps at FF; port budgets read against a mean clock arrival that includes the partitions' registers (pending) | `make flat-timing`, `runs/flat/third-pass` |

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

RTL freeze is declared (specification, section "RTL freeze", from commit
`d94ba1f`): outlines gcd_row 116 x 117.45 um and gcd_outer 84 x 92.61 um,
die 91,728 um2. Not signed off.

Closed: the specification, interface and design review table; the
reference model and its vectors; the RTL at full size with all 16 SRAM
macros; the top-level testbench (twelve runs, 920 cycles a codeword); the
four-state run; coverage at every level, in CI; mutants; constraints for
both modes; every level through GDS with a full sign-off run, and flat
timing in both modes; the own checks (SLVT share, label loop, scan shift,
floorplan) on the final databases. `gcd_row` and `gcd_outer` pass every
check but one routing marker each.

Open (each in `signoff/pending`):

- The top: hold at FF on scan links of the read merge (-20.3 ps, 37
  endpoints), one port setup path (-0.7 ps), and the `hs_valid` output
  (-47.2 ps): synthesis merged the egress's reset register with the
  broadcast's outer-partition reset register (both sample the core
  reset), so `hs_valid` is gated from a register in the middle of the
  column. Clock slew (187 ps at TT on 72 pins), 14 slew pins, and IR drop
  (2.8% against 2%; the top's grid and the partitions' own drop are the
  same as in the second layouts, which read 1.86%; not yet explained).
- One M4 spacing marker in each partition, at the lowest data pin of the
  lower mirrored SRAM in its west stack; cause not found.
- Flat timing: setup at the `hs_valid` output and hold misses, the worst
  from the top's ports, whose budgets the script reads against the flat
  design's mean clock arrival; it is to take the top's own registers'.
- The routing ECO stage (`flow/hooks/eco.tcl`) exists but no level goes
  through it yet: its trial on the second top layout showed that the
  detailed router cannot keep the other nets' wires, so it routes every net
  again.
- The late ECO.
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
| `doc/` | specification, interface, integration notes, design review |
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
`ECO_LEVELS` (none yet), `final`), each redone when
the content of its inputs changes, at a thread count pinned per level. `make handoff` builds every level and
writes its hand-off views (next section). `make signoff-full` runs the full
sign-off of every level and renews `runs/signoff.csv`, `make flat-timing`
times the whole hierarchy in sta from those runs, and `make bumps`
renews the top's IR feed points. `ABSTRACT_STAGE=5_1_grt` starts the top
from the partitions' globally routed databases. Own checks:
`scripts/check_slvt.py LEVEL`, `scripts/check_label_loop.py`,
`scripts/scan_shift.py LEVEL`, `scripts/check_floorplan.py LEVEL`. Other
targets: `make outlines`, `make pictures`, `make route-pictures`,
`scripts/bench.sh` (the testbench alone) and `scripts/fourstate.sh`.
Vectors are regenerated by `python3 model/make_vectors.py`.

## Hand-off views

`make handoff` builds every level through its final abstract and writes
what chip integration takes into `build/handoff/LEVEL/`, one folder each
for `gcd_row`, `gcd_outer` and `garonne_gcd`, the block that is placed
four times. `make handoff-LEVEL` writes one level. With
`HANDOFF_WORK=DIR` the views are read from another build's flow folder,
which is left as it is, and nothing is built. None of these files is
committed.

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

Both partitions' views have been written from a clean build of their
final databases (`HANDOFF_WORK` pointed at it). The port budgets read
823 ps in func and 4 ns in shift at every port but the clock, as the
partitions' SDC sets them, and the pin order of each agrees with its final
LEF (551 pins of `gcd_row` and 249 of `gcd_outer`, all on M4 on the east
edge). The top's views have not been written yet, since its final
database was not built. The budget table reader was tried on the top's SDC
as read on its synthesized netlist. The top's flow configuration loads the
partitions' timing views at SS and FF but not at TT, so the top's typical
model will have no arcs for paths that end in a partition, such as those
of the scan ports of chains 0 to 4.
