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
the south edge, pins of the partition on the east edge, square at 56%.

## Targets and results

Figures come from the runs named in `runs/runs.rst`,
`runs/2026-12-23-first-pass.rst` and `runs/2026-12-23-row-outline.rst`.
Second layouts (current): `gcd_outer` and the top were built by the flow at
commit `74d76ab` (the top from the partitions' globally routed views),
`gcd_row` at the same commit; sign-off runs read the configuration of the
commit that records them. Slack is sign-off's at SS with OCV and
uncertainty unless a row says flow. Nothing is signed off yet.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at most 1,024 cycles a codeword | 920 cycles | bench run `test=workload` (`FIGURE codeword_cycles`) |
| core clock | 1.176 ns at SS, 5% OCV, 35 ps setup uncertainty | gcd_outer +34.0 ps; gcd_row -18.3 ps (15 endpoints from `rst_n`, pending); top +10.6 ps (against the row's early view, partial run) | sign-off runs of the second layouts |
| hold | met at SS and FF | gcd_outer +4.8 ps; gcd_row -28.3 ps at FF on 7 scan links; top -23.9 ps at SS, -17.1 ps at FF in 3 to 8 endpoints (all pending) | same runs |
| label loop | at most 5 cycles each way | 2 cycles forward, 2 back | bench monitor (`FIGURE label_forward_cycles`, `reliability_return_cycles`), `scripts/check_label_loop.py` |
| gcd_row size (estimate) | about 22,000 cells | 41,726 cells synthesized | flow synthesis |
| gcd_outer size (estimate) | about 19,000 cells | 23,926 cells synthesized | flow synthesis |
| top's own logic (estimate) | about 11,000 cells | about 7,100 cells | unit synthesis, `runs/2026-12-22-unit-synthesis.rst` |
| starting utilization | 56% in both partitions | 55.9% and 56.0% by the outline script | `flow/*/outline.mk`, `scripts/check_floorplan.py` |
| routing | no overflow, no DRC marker | no overflow at any level; one M4 spacing marker in gcd_row and one in gcd_outer, the same pattern at an SRAM pin (pending); top 0 | run record of the square row |
| DRC, LVS | clean | gcd_outer and gcd_row clean; the top has a GDS but no run on it yet | gcd_outer full sign-off run |
| IR drop | top 2%, partitions 1% (3% per rail in all) | gcd_outer 0.47%; gcd_row passes its 1% | gcd_outer full sign-off run |
| power | (figure only) | gcd_outer 10.8 mW, gcd_row 20.4 mW on the bench workload | gcd_outer full sign-off run |
| SLVT share | at most 28% of cells per level | 0% after placement at every level; gcd_outer 0.43% in its first final netlist | `scripts/check_slvt.py` |
| channels | at most 10 um | 5 um, no cells | `scripts/check_floorplan.py` |
| coverage | 90% of lines and branches | top 99.3% / 98.1%, gcd_row 100% / 98.9%, gcd_outer 99.6% / 99.1% | `signoff run --only coverage` at each level |
| mutants | sign-off's bars | 29 of 30, 18 of 20 in control logic | `signoff run --only mutants` at the top |
| scan | every flop on a chain, chains shift | 31,407 of 31,407 flops on 8 chains at the top (first placed databases); gcd_outer's first final netlist shifts its 3,108 flops | `scripts/scan_shift.py` |
| flat timing | as each level | not run: the top and `gcd_row` have no full sign-off run | `make flat-timing` |

The lanes are larger than planned (about 5,600 cells each against 3,500).
The row partition is 116 x 117.5 um, square, against a planned 84 x 93 um:
at 84 um wide it did not route (run record of the square row). The die is
145 x 632.6 um (91,729 um2) against 113 x 520 um. `N_LANES` is 4.

## Status

Not signed off. Closed so far: the specification, interface and design
review table; the reference model with its nine vector sets; the RTL of
every unit at full size with all 16 SRAM macros; the top-level testbench
(twelve runs pass in Verilator, 920 cycles a codeword); the four-state
Icarus run; coverage above 90% at every level; mutants (the sign-off bars
pass; the three survivors were each shown to change no port behaviour);
constraints for both modes at every level; own checks for SLVT share, label
loop latency and scan shift; every level through detailed routing with a
routing clean or one marker; `gcd_outer` through GDS and full sign-off;
the top's crossings, port buffers, scan port setup and port-register skew.

Open:

- `gcd_row` on its square outline is through GDS and its first full
  sign-off run: 22 checks pass (DRC, LVS, IR, power, bench, gatesim,
  coverage, mutants, equiv); failed and pending are slack (-18.3 ps setup,
  -28.3 ps hold), slew (965 pins, mostly scan links behind hold delay
  cells), clock slew, one M4 marker, and rtl (four SRAM address inputs
  differ from the RTL, not yet diagnosed).
- The top has a GDS but no full sign-off run on it; its partial run leaves
  hold (-23.9 ps at SS, -17.1 ps at FF, 3 to 8 endpoints), clock slew
  (216 ps at TT against 60) and 24 slew pins open, against the row's early
  view.
- `gcd_outer`: one M4 spacing marker at a label SRAM pin (both layouts), 12
  pins over the slew limit at SS; both pending.
- No routing ECO stage: the incremental route from a loaded database
  failed (run record); the last hold misses and markers wait for it.
- Flat timing, scan shift on the final netlists of every level.
- RTL freeze and the frozen outlines: they follow once `gcd_row` and the top
  pass their full runs.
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
the content of its inputs changes, at a thread count pinned per level. `make handoff` builds every level in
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
