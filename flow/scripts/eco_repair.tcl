# Timing repair on the routed database
# The repair works on the placed cells against the extracted parasitics of
# eco.tcl, with incremental global routing, and the detailed router then
# wires only the nets that changed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_eco.spef

remove_fillers
global_route -start_incremental -allow_congestion
repair_timing -setup_margin 0.05 -hold_margin 0.03 -repair_tns 100 -match_cell_footprint
detailed_placement
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
