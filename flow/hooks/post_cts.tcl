# Timing repair after the tree

# Port budgets count from the tree's mean arrival, so the SDC is read again
# once the tree exists, and only then is timing repaired.
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
