# Probe: the worst slew at every input pin of the top's hierarchical
# instances (the partitions, and the spine's own cells named u_*), on a
# database before detailed routing, with parasitics estimated from its
# global route. A probe for judging a top layout at global route, not a
# check: it prints figures and passes or fails nothing.
#
# Run by the flow's run target, which sets the level's corners and Liberty
# files, for example:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/garonne_gcd/config.mk \
#     WORK_HOME=$PWD/build/flow NUM_CORES=2 RUN_SCRIPT=$PWD/scripts/pin_slew.tcl \
#     RUN_LOG_NAME_STEM=pin_slew PROBE_ODB=.../5_1_grt.odb PROBE_SDC=.../4_cts.sdc \
#     PROBE_OUT=pin_slew.txt run
# PROBE_OUT gets one line per pin, "pin slew_ps", at the slowest corner's
# worst edge; PROBE_OUT.viol gets the timer's slew violators.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PROBE_ODB)
read_sdc $::env(PROBE_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -global_routing

set out [open $::env(PROBE_OUT) w]
foreach inst [get_cells u_*] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    puts $out "[get_full_name $pin] [get_property $pin slew_max]"
  }
}
close $out
report_check_types -max_slew -violators > $::env(PROBE_OUT).viol
