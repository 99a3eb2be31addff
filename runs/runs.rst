Runs
====

One row per flow run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty, from the flow's
own timing after detailed placement with ideal clocks, in ps.

==================  ===========  ========  ==========  =======  =======  =====  ========  ======  ======  =========
run                 level        stage     WNS in2reg  WNS r2r  TNS      hold   overflow  DRC     cells   die (um2)
==================  ===========  ========  ==========  =======  =======  =====  ========  ======  ======  =========
2026-12-22 place-a  gcd_row      detailed  -25         +67      -11,691  --     --        --      42,206  13,721
2026-12-22 place-b  gcd_row      detailed  -33         +81      -5,844   --     --        --      42,206  13,721
2026-12-22 place-c  gcd_row      detailed  -53         +59      -15,523  --     --        --      42,206  13,721
2026-12-22 place-a  gcd_outer    detailed  +24         +258     0        --     --        --      23,573  7,825
2026-12-22 place-b  gcd_outer    detailed  +21         +240     0        --     --        --      23,573  7,825
2026-12-22 place-a  garonne_gcd  detailed  -144        +204     -72,665  --     --        --      top     92,293
2026-12-22 place-b  garonne_gcd  detailed  -173        +195     -57,710  --     --        --      top     92,293
2026-12-23 cts-a    gcd_outer    cts       -50         met      -7,122   met    --        --      23,573  7,825
2026-12-23 grt-a    gcd_outer    grt       met         met      0        met    0         --      23,573  7,825
2026-12-23 route-a  gcd_outer    detailed  --          --       --       --     0         1,294   23,573  7,825
2026-12-23 cts-a    gcd_row      cts       met         met      0        -53    --        --      42,206  13,721
2026-12-23 grt-a    gcd_row      grt       --          --       --       --     928       --      42,206  13,721
2026-12-23 grt-b    gcd_row      grt       met         +7       0        -2.7   0         --      42,206  13,721
2026-12-23 route-a  gcd_row      detailed  --          --       --       --     0         39,072  42,206  13,721
2026-12-23 grt-c    gcd_row      place     --          --       --       --     --        --      42,206  13,721
2026-12-23 grt-a    garonne_gcd  grt       -518        met      -44,270  met    0         --      top     92,293
2026-12-23 route-a  garonne_gcd  detailed  --          --       --       --     0         4,975   top     92,293
2026-12-23 grt-e    gcd_row      grt       met         +0.7     0        -24    0         --      41,726  13,624
2026-12-23 route-e  gcd_row      detailed  --          --       --       --     0         1       41,726  13,624
2026-12-23 route-b  gcd_outer    detailed  --          --       --       --     0         1       23,926  7,779
2026-12-23 grt-b    garonne_gcd  grt       met         +1.4     0        met    0         --      top     91,728
2026-12-23 route-b  garonne_gcd  detailed  --          --       --       --     0         0       top     91,728
2026-12-23 grt-f    gcd_row      grt       met         +13.9    0        met    0         --      41,977  13,624
2026-12-23 route-f  gcd_row      detailed  --          --       --       --     0         1       41,977  13,624
2026-12-23 grt-c    gcd_outer    grt       met         +51.3    0        met    0         --      23,946  7,779
2026-12-23 grt-c    garonne_gcd  grt       met         met      0        met    0         --      top     91,728
2026-12-23 route-g  gcd_row      detailed  --          --       --       --     0         0       41,977  13,624
2026-12-23 route-h  gcd_row      detailed  --          --       --       --     0         0       41,977  13,624
2026-12-23 route-d  gcd_outer    detailed  --          --       --       --     0         0       23,946  7,779
2026-12-23 grt-d    garonne_gcd  grt       met         +8.0     0        met    0         --      top     91,728
2026-12-23 route-d  garonne_gcd  detailed  --          --       --       --     0         0       top     91,728
2026-12-23 eco-a    gcd_row      eco       --          --       --       --     --        551     --      13,624
2026-12-24 grt-e    garonne_gcd  grt       met         +3.6     0        met    0         --      top     91,728
2026-12-24 route-e  garonne_gcd  detailed  --          --       --       --     0         0       top     91,728
2026-12-24 eco-e    garonne_gcd  eco       --          +2.7     0        +4.3   --        0       top     91,728
2026-12-24 grt-f    garonne_gcd  grt       met         +3.9     0        met    0         --      top     91,728
2026-12-24 route-f  garonne_gcd  detailed  --          --       --       --     0         0       top     91,728
2026-12-24 eco-f    garonne_gcd  eco       --          +14.3    0        +5.7   --        0       top     91,728
2026-12-24 route-g  garonne_gcd  detailed  --          --       --       --     0         0       top     91,728
2026-12-24 eco-g    garonne_gcd  eco       --          +15.1    0        -2.4   --        0       top     91,728
2026-12-24 eco-g2   garonne_gcd  eco       --          +18.1    0        +10.2  --        0       top     91,728
2026-12-24 eco-b    gcd_row      eco       --          --       --       --     --        1,727   --      13,624
2026-12-24 eco-c    gcd_row      eco       --          --       --       --     --        2,105   --      13,624
2026-12-24 eco-d    gcd_row      eco       --          --       --       --     --        2,045   --      13,624
2026-12-24 eco-e    gcd_row      eco       --          --       --       --     --        1,915   --      13,624
2026-12-24 eco-f    gcd_row      eco       --          --       --       --     --        1,947   --      13,624
2026-12-24 eco-g    gcd_row      eco       --          --       --       --     --        1,665   --      13,624
2026-12-24 eco-h    gcd_row      eco       --          --       --       --     --        5       --      13,624
2026-12-24 eco-i    gcd_row      eco       --          --       --       --     --        84      --      13,624
2026-12-24 eco-j    gcd_row      eco       --          +10.7    0        +3.5   --        0       --      13,624
2026-12-24 eco-k    gcd_row      eco       --          --       --       --     --        3,324   --      13,624
2026-12-25 eco-l    gcd_row      eco       --          --       --       --     --        40      --      13,624
2026-12-25 eco-m    gcd_row      eco       --          --       --       --     --        21      --      13,624
2026-12-25 eco-n    gcd_row      eco       --          +10.6    0        +3.5   --        0       --      13,624
2026-12-25 eco-o    gcd_row      eco       --          +11.5    0        +1.6   --        0       --      13,624
2026-12-26 hold-a   gcd_row      eco       --          +11.4    0        +9.2   --        --      --      13,624
2026-12-26 hold-b   gcd_row      eco       --          +11.5    0        +8.1   --        0       --      13,624
2026-12-26 slew-a   garonne_gcd  grt       --          --       --       --     0         --      top     92,293
2026-12-27 clock-b  garonne_gcd  detailed  --          +0.4     0        +8.2   0         0       top     91,728
2026-12-27 eco-p    gcd_row      eco       --          +12.1    0        +9.4   --        0       --      13,624
2026-12-27 rel-1.2  gcd_row      detailed  --          +11.9    0        +2.5   0         0       --      13,624
2026-12-27 rel-1.2  gcd_outer    detailed  --          +59.4    0        +7.3   0         0       --      7,779
==================  ===========  ========  ==========  =======  =======  =====  ========  ======  ======  =========

The in-to-register group holds the ``scan_en`` paths: the flow times
``scan_en`` at the functional period so that shift paths get hold repair,
while sign-off's ``func`` mode holds it at 0 and its ``shift`` mode runs at
10 ns. TNS is that group's; register-to-register TNS is 0 in every run.
Cells are the flow's synthesized count (the top's own cells are in the placement record). Hold, overflow and DRC are not
measured before routing.

From 2026-12-23 the in-to-register column holds the flow-only ``scan_en``
paths of the tree's first repair (cts-a of ``gcd_outer``) and of the top's
paths into the ring (grt-a of the top); both are explained in the run
record. The DRC column is the detailed router's count after its last
finished pass: three passes for ``gcd_outer`` and one for the other two,
none of them complete at the time of the table. Hold of cts-a in
``gcd_row`` is the repair that stopped at its buffer limit; grt-c stopped
in detailed placement. From grt-e on, slack and hold are the flow's at
global route (hold against its 10 ps margin) and DRC the router's count
after its last pass.

Run eco-e of the top is its routing ECO: slack and hold are the flow's on
extracted parasitics after it, with the port budgets' reference register
chosen on them, and DRC the router's count. Its full sign-off run read the
same +2.7 ps setup and +4.3 ps hold (``runs/signoff.csv``).

Runs grt-f to eco-f are the top's sixth layout, in a new build folder
after the machine was replaced. Its routing ECO routed every signal net
again. The full sign-off run read +7.1 ps setup and +5.7 ps hold, below
the flow's +14.3 ps setup after the ECO (run record "Top, sixth layout").

Runs route-g to eco-g2 are the top's seventh layout (clock repeaters taken
out). eco-g is the routing ECO's first pass and eco-g2 its second, which
the stage runs when the first leaves setup or hold under 0 ps; the full
sign-off run after eco-g2 read +13.5 ps setup and +10.2 ps hold and gives
SIGNOFF PASS (run record "Top, seventh layout: a second routing ECO
pass").

Records
-------

- ``2026-12-22-unit-synthesis.rst``: cells per unit, and ``N_LANES``.
- ``2026-12-22-placement.rst``: the first placements of every level.
- ``2026-12-23-first-pass.rst``: clock trees and routing, the first pass.
- ``2026-12-23-row-outline.rst``: the square row partition, the second
  layouts of ``gcd_outer`` and the top, and the routing ECO that was tried.
- ``2026-12-23-lanes.rst``: the workload at three lanes, outside the row
  control's range; four lanes are the fewest that the RTL accepts.
- ``2026-12-23-closure.rst``: the partitions' M4 marker and the row's SRAM
  clock leaf (both partitions signed off), the top's reset register, clock
  tree and grid, and the ECO stages' routing with every other wire held.
- ``2026-12-23-eco-function.rst``: the late ECO's list selector function on
  the top-level testbench, frozen and patched RTL (no flow run).
- ``2026-12-24-clock-tree.rst``: clock arrival and skew of the current
  layouts at every level and corner, the partitions' pins and the SRAMs.
- ``2026-12-24-top-fifth.rst``: the top's fifth layout, the egress reset
  path, the added clock buffers, the port reference register in the
  routing ECO, the grid's M8 and M9, and its full sign-off.
- ``2026-12-24-top-sixth.rst``: the top's sixth layout, short clock-buffer
  moves, the routing ECO over every net, its full sign-off, and the cause
  of the remaining port skew.
- ``2026-12-24-top-seventh-partial.rst``: the top's seventh layout, clock
  repeaters taken out, clocks and slack of sign-off only.
- ``2026-12-24-top-seventh.rst``: the cause of the seventh layout's hold
  miss, the routing ECO's second pass, and the full sign-off (SIGNOFF
  PASS).
- ``2026-12-24-late-eco.rst``: routing of the late ECO's nets on the row,
  held and kept wires, the marker rounds, the first sign-off of the ECO row
  and of the top with it (neither signed off).
- ``2026-12-25-late-eco-rounds.rst``: marker rounds in the routed
  database itself (trial eco-n).
- ``2026-12-25-late-eco-match.rst``: the functional match of the cone
  patch, its proof, and trial eco-o, whose ECO row and top give SIGNOFF
  PASS.
- ``2026-12-25-release.rst``: the release run of release 1.0 from a clean
  checkout (``make -j4 signoff`` at commit ``e091ca0``): every database the
  same as before, SIGNOFF PASS with ``--release`` at all five
  configurations, every own check passed. A second clean run at commit ``d4502ea`` ran
  out of memory in the frozen top's routing check.
- ``2026-12-26-hold-eco.rst``: the hold stage on the routed ECO row
  (trials hold-a and hold-b; hold at FF from +1.6 to +8.1 ps), and the
  query that finds the kept nets that would stop the router on DRT-1231.
- ``2026-12-26-release-1.1.rst``: the release run of release 1.1 from a
  clean checkout (``make -j4 signoff`` at commit ``58eeba6``): SIGNOFF
  PASS with ``--release`` at all five configurations, the ECO row the same
  database as trial hold-b's, the heavy steps within the machine's memory.
- ``2026-12-26-top-slew.rst``: the top with a transition limit on the
  partitions' input pins, to global route (trial slew-a): no partition
  input pin over 320 ps there, against 277.
- ``2026-12-26-port-latency.rst``: codeword latency and ring response
  time from the bench (1,993 cycles from an idle engine; ring response
  ten ``rr_clk`` cycles after the request's last byte).
- ``2026-12-26-sram-derate.rst``: the SRAM views' checks derated in every
  SDC, and the first build under it (``make -j4 signoff`` at ``5c19405``,
  stopped in the late ECO's hold stage): SIGNOFF PASS on both partitions,
  the top fails its port-register skew (75.1 ps at SS); every SRAM input's
  worst slack 5 ps less, none missing.
- ``2026-12-27-partition-clock.rst``: a buffer beside each partition's
  clock pin and the port registers' delay buffers in the top's tree hook
  (build b, run clock-b: SIGNOFF PASS, setup +0.4 ps, port skew 50.2 ps;
  flat hold at FF +4.4 ps), and the late ECO's merged hold stage (trial
  eco-p).
- ``2026-12-27-release-1.2.rst``: the release run of release 1.2 from a
  clean checkout (``make -j4 signoff`` at commit ``0f1ddcc``): SIGNOFF
  PASS with ``--release`` at all five configurations, every own check
  passed, the layouts those of builds a and b and trial eco-p.

Runs f of ``gcd_row`` and c of ``gcd_outer`` and the top are the third
pass, with the frozen RTL (run record "Third pass"): slack is the flow's
clock slack at global route, in-to-register included, after its hold
repair. The top's grt-c is from the partitions' globally routed views.

The eco rows are the late ECO's routing trials on the row (run record
"Late ECO: routing of the row partition's changed nets"). DRC is the
router's count after its last finished pass. None of them ended: eco-a
was stopped after eleven passes, and the others stopped on DRT-1231 in
their third pass. Run eco-h, with the nets whose kept wires meet a pin
off its access points routed again, passed the third pass and was stopped
in pass 46 at 2 to 6 markers. Run eco-i ended its first round after pass
32 at eco-h's 2 markers, and its marker round (61 nets) was stopped after
twelve passes at 84; its DRC figure is the marker round's. Run eco-j
ran the marker round again on eco-i's first round with the first round's
region, and ended clean after twelve passes; slack and hold are the flow's
after the ECO's fill and timing step. The router's check over the whole of eco-j's
database (``flow/eco/check_markers.tcl``) finds 111 markers that the frozen
database lacks, against wires that the router held and did not count, and
sign-off failed 9 of them. Run eco-k routed the 56 nets of those markers
again on eco-j's database; it stood at 3,783 markers after its first pass
and 3,324 in its second, and was then stopped by the kernel for memory
(15 GB) while the top's sign-off ran beside it.

Run eco-l tried a marker round in a scratch copy on eco-j's database (the
111 markers' boxes, 3 um wider, as the region); its DRC figure is the
router's count after 25 passes, and the router's check over the whole row
then found 266 new markers, most of them against held wires. Run eco-m is
a first round that keeps the nets over the new cells as routed wires and
leaves the SRAMs' pins out of the access point checks; its figure is the
router's count after its 21st pass (its first run was stopped by the
kernel for memory at its 20th, at 23 GB). Run eco-n took eco-j's database
through two marker rounds in the routed database itself
(``flow/eco/clean_db.tcl``): its figure is sign-off's routing check, and
slack and hold are the flow's after the fill and timing step (run record
"Late ECO: marker rounds in the routed database").
Run eco-o is the same route stage on the cone patch with functional
matches (1,415 cells added, 729 removed): its first round, then one marker
round with the router's passes 0 to 6, which ended at no marker in the
router's count and none standing in the own check; its DRC figure is
sign-off's routing check, and slack and hold are the flow's after the fill
and timing step, equal to sign-off's (run record "Late ECO: a functional
match of the cone patch (trial eco-o)").

Runs hold-a and hold-b are the hold stage on the release run's routed ECO
row (run record "Late ECO: hold at FF in the row partition"). Slack and
hold are the flow's after the stage's fill and timing step; hold-b's DRC
figure is sign-off's routing check, and hold-a was not signed off (its
marker check left no standing marker).

Run slew-a is the top with a transition limit on every pin of its
level, the partitions' model pins included, to global route only, at 4
threads (run record "Top: a transition limit on the partitions' input
pins"). The flow's slack after repair at global route was +9.6 ps (the
released top's at the same stage +3.2 ps), not split by group; no
partition input pin was over 320 ps there, against 277 in the released
top's database.

Run clock-b is the top with the partitions' clock pins buffered and the
port registers' clock balanced after the tree (commit ``b5fb581``), on
the partitions of the build of commit ``485c47f``; eco-p is the late
ECO's hold stage started from the first routing round, with the marker
rounds in the same routing round (commit ``bf0ac0d``), on that build's
first round. Slack and hold of both are sign-off's (``--record``), their
DRC figure sign-off's routing check (run record "Top: the partitions'
clock pins and the port registers' clock").

Rows rel-1.2 are the partitions of release 1.2's release run (``make -j4
signoff`` at commit ``0f1ddcc``), the first layouts under the derated SRAM
checks that were released; they are the same databases as those of build
a (commit ``485c47f``). Their top is clock-b's and their ECO row eco-p's,
byte for byte. Slack and hold are sign-off's (``--release``), the DRC
figure sign-off's routing check (run record "Release 1.2: the release run
from a clean checkout").
