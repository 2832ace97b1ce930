# Timing ECO on the routed database
# The routed and filled database is timed with extracted parasitics at both
# corners. If any setup or hold slack is negative, the repair works on the
# placed cells with incremental global routing, and the detailed router then
# wires only the nets that changed. The result replaces 5_route.odb, which
# the finishing steps read, and the routed database stays as it was.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Extraction goes through a SPEF, because read_spef annotates every corner and
# extract_parasitics alone leaves the timer with pin loads only.
define_process_corner -ext_model_index 0 X

proc extracted_slack {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_eco.spef
  read_spef $::env(RESULTS_DIR)/5_eco.spef
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  utl::info FLW 960 [format "%s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" \
    $label $setup [total_negative_slack -max] $hold]
  return [list $setup $hold]
}

lassign [extracted_slack "routed"] setup hold
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay min -fields {slew cap}
report_checks -path_delay max -group_path_count 3 -format end
if {$setup >= 0 && $hold >= 0} {
  utl::info FLW 961 "no negative slack, the routed database is kept"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Repair on the extracted timing
remove_fillers
global_route -start_incremental -allow_congestion
repair_timing -setup_margin 0.02 -hold_margin 0.03 -repair_tns 100 -match_cell_footprint
detailed_placement
global_route -end_incremental -allow_congestion

# Nets whose pins moved lose their wires and are routed again
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extracted_slack "after the ECO"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
