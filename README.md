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

Figures from commit `a22202e` and the runs named in `runs/runs.rst`. Slack is
the flow's own figure after detailed placement at SS with OCV and
uncertainty, before clock tree and routing; nothing is signed off yet.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at most 1,024 cycles a codeword | 920 cycles | bench run `test=workload` (`FIGURE codeword_cycles`) |
| core clock | 1.176 ns at SS, 5% OCV, 35 ps setup uncertainty | after placement, register to register: gcd_row +59 ps, gcd_outer +240 ps, top +195 ps; flow-only `scan_en` paths -53, +21, -173 ps | placement runs place-c, place-b, place-b in `runs/runs.rst` |
| label loop | at most 5 cycles each way | 2 cycles each way (one station) | top station plan, `rtl/top/gcd_bcast.sv` |
| gcd_row size (estimate) | about 22,000 cells | 42,206 cells synthesized | flow synthesis |
| gcd_outer size (estimate) | about 19,000 cells | 23,573 cells synthesized | flow synthesis |
| top's own logic (estimate) | about 11,000 cells | about 7,100 cells | unit synthesis, `runs/2026-12-22-unit-synthesis.rst` |
| starting utilization | 56% in both partitions | gcd_row 54.8%, gcd_outer 54.8% after placement | `scripts/check_floorplan.py` |
| SLVT share | at most 28% of cells per level | 0% at every level after placement (synthesis maps to LVT; repair may add SLVT later) | placement runs |
| channels | at most 10 um | 5 um | `flow/garonne_gcd/outline.mk` |
| hold (SS and FF), routing, IR drop, DRC, LVS | per the limits | not run yet | |

The lanes are larger than planned (about 5,600 cells each against 3,500), so
the row partition is 84 x 163 um against a planned 84 x 93 um and the die is
113 x 817 um against 113 x 520 um. `N_LANES` is 4.

## Status

Not signed off. Closed so far: the specification, interface and design
review table; the reference model with its eight vector sets; the RTL of
every unit at full size with all 16 SRAM macros; placement of all three
levels at 1.176 ns; the top-level testbench
(twelve runs pass in Verilator, 920 cycles a codeword); the four-state
Icarus run; mutants (the sign-off bars pass with five survivors, three of
which were shown to change no port behaviour); constraints for both modes
at every level.

Open: clock trees, routing
and GDS at every level; flat timing; the full `signoff run` at every level;
coverage; the SLVT, IR and channel scripts; the crossings check; the ring
node uses `rr_rst_n` unsynchronized in places, which the interface's rule
that each reset is synchronized does not allow, and the sign-off
configuration calls that reset synchronous; RTL freeze and the frozen
outlines; the late ECO. Two mutant survivors in `rtl/row/gcd_row_record.sv`
still want a test. The outer partition keeps row reliabilities only as
erasure-candidate bits and stores no reliabilities in its SRAM, which the
requirements' outer partition description lists; nothing would read them.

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
