# Top after the tree: the common hook, then a clock buffer of its own for
# each stash SRAM, and timing repair again for the changed clock pins
source [file join $::env(FLOW_DIR) hooks post_cts.tcl]
source [file join $::env(FLOW_DIR) hooks sram_clock_buffers.tcl]

estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
