# gcd_outer macros: the two label SRAMs stacked on the west edge, pins east
source [file join $::env(FLOW_DIR) hooks macros.tcl]

west_stack [macros_of fakeram7_128x64] 4.0
