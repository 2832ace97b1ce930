# Timing repair after the clock tree
# Port budgets count from the mean clock arrival at the registers, so the SDC
# is read again once the tree exists and before any repair.
set ::clock_tree_built 1
source $::env(ACU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
