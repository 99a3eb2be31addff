# Top pins: ingress north, egress south under the east strip, the rest east
#
# The scan ports of chains 0 to 4, which run through the partitions, sit on
# the east edge level with their partition, since they are timed at speed in
# func: placed as one group at the south end, the chain into R0 crossed 400 um
# of the die and missed setup by 119 ps. Clock, reset and scan enable sit
# level with the outer partition in the middle of the column, so that the
# clock enters at the tree's centre. The ring's ports, with the scan ports of
# the ring chain (7) and of the north half of the top's own flops (6), take
# the east end of the north band; chain 5, the south half, sits level with R3.
# In the patterns, ? stands for a bracket, which string match would read as a
# set of characters.
source [file join $::env(FLOW_DIR) hooks pins.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set strip_left [expr {$die_right - 25.0}]

# The column as MACRO_PLACEMENT_TCL lays it out, north to south, from the
# partitions' heights: R0, R1, the outer partition, R2, R3
set core [$block getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[[[ord::get_db] findMaster gcd_row] getHeight] / double($dbu)}]
set outer_height [expr {[[[ord::get_db] findMaster gcd_outer] getHeight] / double($dbu)}]
set spans {}
set y [expr {$core_top - $::env(NORTH_BAND)}]
foreach height [list $row_height $row_height $outer_height $row_height $row_height] {
  lappend spans [list [expr {$y - $height}] $y]
  set y [expr {$y - $height - $::env(CHANNEL_WIDTH)}]
}
lassign $spans r0 r1 outer r2 r3
set band [list [expr {$core_top - $::env(NORTH_BAND)}] $die_top]

place_edge_pins [list \
  {top {{ingress {nd_*}}}} \
  [list right {{ring {rr_*}} {scan7 {scan_in?7? scan_out?7?}} {scan6 {scan_in?6? scan_out?6?}}} $band] \
  [list right {{scan0 {scan_in?0? scan_out?0?}}} $r0] \
  [list right {{scan1 {scan_in?1? scan_out?1?}}} $r1] \
  [list right {{clock {clk rst_n}} {scan_en {scan_en}} {scan4 {scan_in?4? scan_out?4?}}} $outer] \
  [list right {{scan2 {scan_in?2? scan_out?2?}}} $r2] \
  [list right {{scan3 {scan_in?3? scan_out?3?}} {scan5 {scan_in?5? scan_out?5?}}} $r3] \
  [list bottom {{egress {hs_*}}} [list $strip_left $die_right]] \
]
