# Garonne-GCD

Garonne-GCD is a soft-decision decoder for the generalized concatenated code
of an enterprise SSD controller. It takes three NAND sensing reads of a 2 KB
codeword, merges them into 3-bit LLRs, decodes the 128 rows with a Chase
decoder in four row partitions, corrects the row labels of three code levels
with Reed-Solomon codes in an outer partition, and returns the corrected
codeword with a status word. It is built in ASAP7 at 850 MHz as three
levels: the top `garonne_gcd`, four instances of `gcd_row` and one
`gcd_outer`, with 16 SRAM macros in all.

<img src="runs/img/gcd_row_place.png" width="180" alt="gcd_row after placement">

The row partition `gcd_row` after detailed placement: the two LLR banks
stacked on the west edge with their pins facing east behind a 4 um keep-out,
the candidate-list SRAM on the south edge, pins on the east edge.

## Targets and results

Figures from commit `COMMIT` and the runs named in `runs/runs.rst` and
`runs/2026-12-23-first-pass.rst`. Slack is the flow's own figure at SS with
OCV and uncertainty unless a row says otherwise; nothing is signed off yet.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at most 1,024 cycles a codeword | 920 cycles | bench run `test=workload` (`FIGURE codeword_cycles`) |
| core clock | 1.176 ns at SS, 5% OCV, 35 ps setup uncertainty | after global routing with the built tree: gcd_row +7 ps, gcd_outer met (no setup violation after repair); top met except flow-only `scan_en` paths into the ring (see the run record) | runs grt-b, grt-a, top grt-a |
| hold | met at SS and FF | after global routing: gcd_row -2.7 ps, gcd_outer and top met (flow's two-corner repair, 10 ps margin) | same runs |
| label loop | at most 5 cycles each way | 2 cycles forward, 2 back | bench monitor (`FIGURE label_forward_cycles`, `reliability_return_cycles`), `scripts/check_label_loop.py` |
| gcd_row size (estimate) | about 22,000 cells | 42,206 cells synthesized | flow synthesis |
| gcd_outer size (estimate) | about 19,000 cells | 23,573 cells synthesized | flow synthesis |
| top's own logic (estimate) | about 11,000 cells | about 7,100 cells | unit synthesis, `runs/2026-12-22-unit-synthesis.rst` |
| starting utilization | 56% in both partitions | 56.0% by the outline script; 54.8% after placement | `flow/*/outline.mk`, `scripts/check_floorplan.py` |
| routing | no overflow, no DRC marker | gcd_row: global routing overflows at the platform's 25% reserve; at 15% detailed routing left 39,072 violations after its first pass (stopped). gcd_outer: 1,294 after three passes, still routing at the time of this commit | run record, routing of gcd_row |
| SLVT share | at most 28% of cells per level | 0% after placement at every level; gcd_outer 0.7% after the tree | `scripts/check_slvt.py` |
| channels | at most 10 um | 5 um, no cells | `scripts/check_floorplan.py` |
| coverage | 90% of lines and branches | top 99.3% / 98.1%, gcd_row 100% / 98.9%, gcd_outer 99.6% / 99.1% | `signoff run --only coverage` at each level |
| mutants | sign-off's bars | 29 of 30, 18 of 20 in control logic | `signoff run --only mutants` at the top |
| scan | every flop on a chain, chains shift | 31,407 of 31,407 flops on 8 chains at the top; every chain shifts its length | `scripts/scan_shift.py` on the placed databases |
| IR drop, DRC, LVS, power, sign-off timing | per the limits | not run yet: no level has a GDS | |

The lanes are larger than planned (about 5,600 cells each against 3,500), so
the row partition is 84 x 163 um against a planned 84 x 93 um and the die is
113 x 817 um against 113 x 520 um. `N_LANES` is 4.

## Status

Not signed off. Closed so far: the specification, interface and design
review table; the reference model with its nine vector sets; the RTL of
every unit at full size with all 16 SRAM macros; the top-level testbench
(twelve runs pass in Verilator, 920 cycles a codeword); the four-state
Icarus run; coverage above 90% at every level; mutants (the sign-off bars
pass; the three survivors were each shown to change no port behaviour);
constraints for both modes at every level; own checks for SLVT share, label
loop latency and scan shift; the flow through clock tree and global routing
at every level, with partition views for the top.

Open:

- `gcd_row` does not route: congestion south-east of its LLR bank stack
  (see the run record). A cell density screen in that corner failed
  detailed placement on the tap cells it covered; the next attempt must
  leave the tap columns free or change the bank placement.
- Detailed routing, GDS and the full `signoff run` at every level, and so
  flat timing, IR drop, DRC and LVS. The top's views of the partitions
  come from their globally routed databases in this pass.
- The top's clock tree: register arrivals spread widely at SS after the
  tree (partition clock pins 306 to 441 ps, the top's flops about 740 ps
  on average), and the partitions' insertion delay is not yet balanced by
  any step of our own.
- RTL freeze and the frozen outlines: the row outline at 56% does not
  route yet, so the outlines are not frozen.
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

It runs the model and unit tests (pytest), `signoff run --only
lock,design,bench` at every level with mutants at the top, `signoff run
--early` at every level, `gcd_row` through placement, and the floorplan
check. Other targets: `make gcd_row-place`, `make gcd_outer-place`,
`make garonne_gcd-place` (the flow in `build/flow/`), `make outlines`,
`make pictures`, `scripts/bench.sh` (the testbench alone), and
`scripts/fourstate.sh`. Vectors are regenerated by
`python3 model/make_vectors.py`.
