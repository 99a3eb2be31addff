# Garonne-GCD

Garonne-GCD is a soft-decision decoder for the generalized concatenated code
of an enterprise SSD controller. It takes three NAND sensing reads of a 2 KB
codeword, merges them into 3-bit LLRs, decodes the 128 rows with a Chase
decoder in four row partitions, corrects the row labels of three code levels
with Reed-Solomon codes in an outer partition, and returns the corrected
codeword with a status word. It is built in ASAP7 at 850 MHz as three
levels: the top `garonne_gcd`, four instances of `gcd_row` and one
`gcd_outer`, with 16 SRAM macros in all.

<img src="runs/img/gcd_outer_route.png" width="200" alt="gcd_outer routed, metals M2 to M7">

The outer partition `gcd_outer` routed, from its GDS: the two label SRAMs
stacked on the west edge with their pins facing east, pins of the partition
on the east edge. It is the first level through GDS and a full sign-off run.

## Targets and results

Figures come from the runs named in `runs/runs.rst` and
`runs/2026-12-23-first-pass.rst`: the layouts were built by the flow at
commit `9d7a10d` (the top from the partitions' early views; the top's
flow-only `scan_en` bound and its GDS list came after it), and the
sign-off runs read the configuration of commit `e3d193b`. Slack is the
flow's own figure at SS with OCV and uncertainty unless a row says
sign-off. Nothing is signed off yet.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at most 1,024 cycles a codeword | 920 cycles | bench run `test=workload` (`FIGURE codeword_cycles`) |
| core clock | 1.176 ns at SS, 5% OCV, 35 ps setup uncertainty | gcd_outer signed off at +17.5 ps; gcd_row +7 ps after global routing (flow); top -119 ps, one scan port path (sign-off, against the partitions' early views) | gcd_outer and top full sign-off runs, gcd_row run grt-b |
| hold | met at SS and FF | gcd_outer +5.4 ps (sign-off); gcd_row -2.7 ps after global routing (flow); top -45 ps at FF in 240 endpoints (sign-off) | same runs |
| label loop | at most 5 cycles each way | 2 cycles forward, 2 back | bench monitor (`FIGURE label_forward_cycles`, `reliability_return_cycles`), `scripts/check_label_loop.py` |
| gcd_row size (estimate) | about 22,000 cells | 42,206 cells synthesized | flow synthesis |
| gcd_outer size (estimate) | about 19,000 cells | 23,573 cells synthesized | flow synthesis |
| top's own logic (estimate) | about 11,000 cells | about 7,100 cells | unit synthesis, `runs/2026-12-22-unit-synthesis.rst` |
| starting utilization | 56% in both partitions | 56.0% by the outline script; 54.8% after placement | `flow/*/outline.mk`, `scripts/check_floorplan.py` |
| routing | no overflow, no DRC marker | gcd_outer 1 M4 spacing marker (pending, for an ECO); top 0; gcd_row does not route: 928 gcells overflow at the platform's 25% reserve, 39,072 violations after the first detailed pass at 15% | run record, routing of gcd_row |
| DRC, LVS | clean | gcd_outer clean; top and gcd_row have no GDS | gcd_outer full sign-off run |
| IR drop | top 2%, partitions 1% (3% per rail in all) | gcd_outer 0.49% on VDD | gcd_outer full sign-off run |
| power | (figure only) | gcd_outer 10.8 mW on the bench workload | gcd_outer full sign-off run |
| SLVT share | at most 28% of cells per level | gcd_outer 0.43% in its final netlist; 0% after placement at every level | `scripts/check_slvt.py` |
| channels | at most 10 um | 5 um, no cells | `scripts/check_floorplan.py` |
| coverage | 90% of lines and branches | top 99.3% / 98.1%, gcd_row 100% / 98.9%, gcd_outer 99.6% / 99.1% | `signoff run --only coverage` at each level |
| mutants | sign-off's bars | 29 of 30, 18 of 20 in control logic | `signoff run --only mutants` at the top |
| scan | every flop on a chain, chains shift | 31,407 of 31,407 flops on 8 chains at the top (placed databases); gcd_outer's final netlist shifts its 3,108 flops | `scripts/scan_shift.py` |
| flat timing | as each level | not run: `gcd_row` has no final netlist | `make flat-timing` |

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
at every level, with partition views for the top; `gcd_outer` through GDS.

Open:

- `gcd_row` does not route: congestion south-east of its LLR bank stack
  (see the run record). A cell density screen in that corner failed
  detailed placement on the tap cells it covered; the next attempt must
  leave the tap columns free or change the bank placement.
- `gcd_outer` is through GDS and sign-off with three items pending
  (`signoff/pending`): two unread bits on each report port, `scan_out`
  with no port buffer, one M4 spacing marker.
- The top routed clean against the partitions' early views (from their
  globally routed databases), but has no GDS, since `gcd_row` has none.
  Its first sign-off run fails crossings (entry names), slack, clocks and
  electrical; each is a pending row with its figure.
- Flat timing, and IR drop, DRC and LVS at the top and in `gcd_row`.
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

It runs the model, unit, check and scan-shift tests (pytest), every bench
run with the label loop check, `signoff run --only lock,design,bench` at
every level with mutants at the top, `signoff run --early` at every level,
`gcd_row` through placement, and the floorplan check.

The flow, in `build/flow/`: `make LEVEL-STAGE` for each level (`gcd_row`,
`gcd_outer`, `garonne_gcd`) and stage (`synth`, `floorplan`,
`global_place`, `place`, `cts`, `grt`, `route`, `final`), each redone when
the content of its inputs changes. `make handoff` builds every level in
order and collects the hand-off views (GDS, LEF, Liberty per corner,
netlist, SPEF, SDC) in `build/handoff/`. `make signoff-full` runs the full
sign-off of every level and renews `runs/signoff.csv`, `make flat-timing`
times the whole hierarchy in sta from those runs, and `make bumps`
renews the top's IR feed points. `ABSTRACT_STAGE=5_1_grt` starts the top
from the partitions' globally routed databases. Own checks:
`scripts/check_slvt.py LEVEL`, `scripts/check_label_loop.py`,
`scripts/scan_shift.py LEVEL`, `scripts/check_floorplan.py LEVEL`. Other
targets: `make outlines`, `make pictures`, `make route-pictures`,
`scripts/bench.sh` (the testbench alone) and `scripts/fourstate.sh`.
Vectors are regenerated by `python3 model/make_vectors.py`.
