# First step of an ECO: parasitics of the routed database, for the next
# step's timing. Extraction rewrites the database's wires (it orders them
# and drops the router's patches: a net of 181 wire entries kept 86, and a
# database written after it broke the minimum-area rule at 10,558 places),
# so this step writes the parasitics alone and never the database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE) $::env(ECO_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $::env(RESULTS_DIR) 5_4_eco.spef]
puts "eco: done"
