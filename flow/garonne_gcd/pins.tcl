# Top pins: ingress north, egress south under the east strip, ring, clocks and scan east
source [file join $::env(FLOW_DIR) hooks pins.tcl]

set die [[ord::get_db_block] getDieArea]
set die_right [expr {[$die xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set strip_left [expr {$die_right - 25.0}]

place_edge_pins [list \
  {top {{ingress {nd_*}}}} \
  {right {{ring {rr_*}} {clock {clk rst_n}} {scan {scan_*}}}} \
  [list bottom {{egress {hs_*}}} [list $strip_left $die_right]] \
]
