# Last step of an ECO: fill, supply connections and timing of the routed
# result (5_4_eco_routed.odb), written as 5_route.odb with the level's SDC
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_routed.odb 1_synth.sdc

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb

# Extraction rewrites the wires, so it follows the database's write
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) 5_4_eco_after.spef]
write_spef $spef
foreach corner [get_scenes] {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

# Port budgets from the register nearest the extracted mean, as at sign-off
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
foreach corner [get_scenes] {
  read_spef -corner $corner $spef
}
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
set summary "after the ECO: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
file delete $spef

set report [open [file join $::env(REPORTS_DIR) 5_4_eco.txt] a]
puts $report $summary
close $report
puts "eco: $summary"
puts "eco: done"
