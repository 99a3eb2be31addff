Third pass: first full top sign-off, diagnoses and new layouts of every level
=============================================================================

This record covers two things. First, the first full ``signoff run`` of the
top on its GDS and flat timing across the hierarchy, both on the second
layouts (built at commit ``74d76ab``, the top on the partitions' globally
routed views). Second, the diagnosis of every miss in those runs and of the
row's first full run, the fixes, and the layouts built with them (the flow
at the commit that records them, in a clean build folder).

First full top sign-off (second layouts)
----------------------------------------

``signoff run signoff/garonne_gcd.toml`` on the top's merged GDS, with the
partitions' views written from their final databases, one corner a session:
20 checks pass, among them DRC (3,315 s), LVS, power (103.6 mW, of which
100.2 mW are the SRAM macros' figure), crossings, routing, port buffers and
port-register skew (40 ps). The tool's lines for the rest::

    FAIL  macros  lef/gcd_row: 12 differences from the LEF that the layout
          was made with: the obstructions on LVTN, the obstructions on LVTP, ...
    OPEN  slack   hold/func/SS: -0.023861 ns, u_merge.third_index_q[1]$_DFF_P_/QN
          to u_merge.fill_valid[0]$_SDFF_PN0_/D; 3 of 5973 endpoints miss
    OPEN  clocks  slew/func/TT: 216.15 ps (at most 60), u_egress.cw_ready[1]; 137 of 2171 pins over
    OPEN  electrical  slew/func/SS: 25 pins over; worst _11398_/Y 0.362 ns
    OPEN  ir      power.sources: ['M9', 92.94, 632.167] lies on no wire of VDD
    OPEN  levels  gcd_row, gcd_outer: report.json says FAIL

- ir: the committed feed points came from an earlier, taller die.
  ``flow/bump_sources.py`` run again on the top's final database gives 75
  points a rail; in a run of its own (``--only ir``) the drop is 1.86% on
  VDD and 1.66% on VSS, against 2%, worst at the north stash SRAM's clock
  buffer.
- macros: the flow's abstract obstructs each layer by the box of the
  block's shapes. Fill moves that box: every one of the row's twelve
  obstructions starts at y = 0.517 um in the early view and at 0.481 um in
  the final one. Fix: ``flow/abstract_lef.py`` makes every obstruction cover
  the outline, the same at every stage.

Flat timing (``scripts/flat_timing.tcl``, the sign-off runs' final netlists
and SS/FF parasitics, each partition instance with its own copy; reports in
``runs/flat/first-pass``). The script first read ``slow.spef`` where
sign-off writes ``SS.spef``, and picked two Liberty releases of SIMPLE RVT
at FF; both fixed.

=====  ======  ==========  ==========  =============================================
mode   corner  setup (ps)  hold (ps)   worst paths
=====  ======  ==========  ==========  =============================================
func   SS      -59.1       -33.9       setup at the ``hs_valid`` output budget; the
                                       row's lanes -7.4 (out_flip_w); hold from
                                       ``hs_ready`` into the egress
func   FF      +135.1      -36.9       hold from ``nd_sof`` into the read merge
shift  SS      +828.4      -34.8       as func
shift  FF      +970.0      -35.0       as func
=====  ======  ==========  ==========  =============================================

Port budgets in flat timing count from the mean clock arrival over every
register of the hierarchy, partitions included, where the top's own run
counts from its own registers; the port paths of this table are read
against that shifted reference. The row's internal paths read 7.4 ps worse
than in its own run, with the top's clock at its pin.

Diagnoses
---------

``gcd_row`` rtl check::

    macros fail: 4 of 187 macro inputs differ from the RTL:
      u_store.u_bank1.u_macro/addr_in[6], addr_in[7], u_store.u_bank0.u_macro/addr_in[6], addr_in[7]
    note: 2 registers of the RTL have no partner: descriptor_address[7], descriptor_address[6]

``descriptor_address <= {2'b11, slot, describe_row}`` registered two
constant bits without a reset; synthesis tied them off. Only the slot and
row are registered now, and the constant is added after the register.

``gcd_row`` setup, -18.3 ps at SS on 15 endpoints, all from ``rst_n``: the
port fanned out to every synchronous reset behind two hold buffers. It was
the one partition port without a pin register, against the specification
("Every partition port is registered next to its pin"). Both partitions now
register ``rst_n`` at the pin; the bench (twelve runs, 920 cycles a
codeword), the four-state run and the unit tests pass with it.

``gcd_row`` slew, 965 pins at SS, nearly all scan-in pins: the scan order
swapped its band and along coordinates (bands counted along the pins'
edge, and the along key across it), so that each band held flops on both
sides of the pins and links jumped between them. On the row's last
placement the chain had 103 mm of links, 1,500 of them over 20 um (worst
167 um). The order is now a serpentine of 5 um bands away from the pins'
edge: on the same placement 13 mm, 7 links over 20 um (worst 64 um).

Clock slew at TT (row 166 ps on 49 pins, top 216 ps on 137 pins; 60 ps
allowed): the worst pins sit on leaves of the small gated trees, which the
tree builder clusters by its buffer's load ("Sinks will be clustered based
on buffer max cap"). Such leaves spanned up to 71 um in the row and 159 um
at the top, and routed they were 2 to 3 times longer (the row's
``u_ctrl/entry_clock`` leaf: 191 um of wire for 71 um of span). Giving the
tree builder a cluster size and diameter (10 and 20 um) left the same 14
leaves over 40 um on the row's placement. ``post_cts.tcl`` now cuts every
leaf wider than 30 um (half perimeter) and gives each part a sibling
buffer; on that placement 28 leaves over 30 um became 1 (30.3 um), with 47
buffers added.

Clustering each partition clock pin alone at the top
(``-macro_clustering_size 1``) crashed the tree builder (signal 11 in
``writeClockNetsToDb``); with sizes 2 and 3 the partition pins' nets still
spanned up to 143 um. The stock setting stays.

A routing ECO stage (``flow/hooks/eco.tcl``) was tried on the top's routed
database (hold -23.9 ps, 75 endpoints, 17 delay cells inserted). Every
routed cell was locked, so only the new cells moved in legalization; still,
keeping the other nets' wires, the detailed router met 10,965 and then
304,000 violations in its first pass, as in the earlier trial. Clearing every signal wire and routing
all nets from their guides ran normally (1,586 violations at 30% of the
first pass) but takes a full detailed route; the trial was stopped to free
the cores for the partitions.

Third layouts
-------------

Every level was built again by the flow with these fixes and the frozen
RTL, in a clean build folder, the partitions side by side (``gcd_row`` at
8 threads, ``gcd_outer`` at 4) and the top from the partitions' globally
routed views at 8 threads once the row was in detailed routing. The
partitions' views were then written again from their final databases, and
the top's final stage and its sign-off read those.

``gcd_row`` (run f): at global route no overflow, M3 at 44% against 60% in
the second layout (the scan links' 90 mm are gone), flow slack +13.9 ps, 171
hold buffers after 4,799 at the tree. Detailed routing went 17,728 -> 2,901
-> 2,432 -> 76 -> 6 -> 6 -> 1 and stayed at one marker. Its full sign-off
run: 22 checks pass; the four that fail fail only on their old pending rows,
which are removed (``slack``, ``clocks``, ``electrical``, ``rtl``). Setup
+28.1 ps at SS, hold +6.1 ps at FF, clock slew 45.5 ps at TT, no pin over a
slew or capacitance limit, IR 0.99% (1% allowed), power 19.9 mW, DRC and LVS
clean; ``rtl`` passes with 13 of 20,015 compare points resting on 20,000
random cycles. The M4 marker at the lower LLR bank's lowest data pin stays
(pending).

``gcd_outer`` (run c): no overflow at global route, flow slack +51.3 ps.
Detailed routing reached one marker in its second pass and kept it to the
router's last pass. Full sign-off: 25 checks pass; ``electrical`` fails
only on its two old pending rows, now removed (no slew pin over at any
corner, against 12 at SS). Setup +54.7 ps at SS, hold +4.4 ps at FF, clock
slew 48.3 ps, IR 0.47%, power 10.7 mW. Open: the M4 marker at the lower
label SRAM's lowest data pin, as in both earlier layouts.

``garonne_gcd`` (run c): the top from the partitions' globally routed
views (their LEFs now the same as the final ones), global route without
overflow, detailed routing 19 -> 4 -> 0 markers; the leaf split added 81
clock buffers to 36 leaves. Its final stage read the partitions' views from
their final databases.

Top full sign-off (third layout): 23 checks pass, among them ``macros``
(the LEF fix), DRC (on 192 of the die's 960 windows, as the tool draws
them), LVS, routing, crossings, power (102.0 mW), coverage (99.3% of
lines, 98.1% of branches) and mutants (96.7%, 90% in control logic).
Against the second layout's run:

==============  =========================  ===========================
item            second layout              third layout
==============  =========================  ===========================
macros          fail (LEF obstructions)    pass
hold, FF        -17.1 ps, 11 endpoints     -20.3 ps, 37 endpoints
setup, SS       +10.8 ps                   -0.7 ps (one port path)
output setup    met                        -47.2 ps at ``hs_valid``
clock slew, TT  216 ps, 137 pins           187 ps, 72 pins
slew pins, SS   25                         14
IR drop         1.86% (run of its own)     2.82% VDD, 2.92% VSS
==============  =========================  ===========================

The ``hs_valid`` miss comes from synthesis: the egress registers the core
reset (``unit_rst_n <= rst_n``) as the broadcast unit does for the outer
partition, the flat top synthesis merged the two registers, and the
survivor sits in the broadcast unit in the middle of the column, while
``hs_valid = head_valid_q & unit_rst_n`` leaves at the south edge. The IR
rise is not explained yet: the feed points, the top's vias over the row
partitions and the partitions' own drops are the same as before.

Flat timing (``runs/flat/third-pass``):

=====  ======  ==========  ==========
mode   corner  setup (ps)  hold (ps)
=====  ======  ==========  ==========
func   SS      -161.7      -96.9
func   FF      +53.1       -45.7
shift  SS      +788.2      -59.8
shift  FF      +930.8      -34.9
=====  ======  ==========  ==========

The worst paths were read: setup at the ``hs_valid`` output (the merged
reset register above); hold at SS from ``scan_in[6]`` into
``u_regs.ring_value[14]`` SI. The reports also list the egress's valid
registers (``taken_last_q``, ``head_valid_q``, ``skid_valid_q``,
``taken_fail_q``) at every corner, the read merge's scan links as in the
top's own run, and at FF a scan input inside ``u_row2``
(``label_choice[6]`` SI, -45.7 ps); their startpoints were not read. The
partitions' own paths meet setup with +27.9 ps at SS. Port paths are read
against the flat design's mean clock arrival, which the partitions'
registers move; the script is to take the top's own.

Own checks on the final netlists: SLVT 0.56% (row), 0.47% (outer), 0.54%
(top); scan shift passes at every level (6,533, 3,109 and 31,412 flops).
