# Timing check of the routed database
# The routed and filled database is copied to 5_route.odb, which the
# finishing steps read, and then timed with extracted parasitics at both
# corners. The copy is written first because extraction drops the router's
# patch wires (Metal2 to Metal4 minimum-area fixes). If any slack is negative
# the repair runs in a session of its own (eco_repair.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file delete -force $::env(RESULTS_DIR)/5_eco.repair

# Extraction goes through a SPEF, because read_spef annotates every corner and
# extract_parasitics alone leaves the timer with pin loads only.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco.spef
read_spef $::env(RESULTS_DIR)/5_eco.spef

set setup [worst_slack -max]
set hold [worst_slack -min]
utl::info FLW 960 [format "routed: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" \
  $setup [total_negative_slack -max] $hold]
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max

if {$setup < 0 || $hold < 0} {
  utl::info FLW 961 "negative slack, the repair follows"
  set marker [open $::env(RESULTS_DIR)/5_eco.repair w]
  puts $marker [format "%.3f %.3f" $setup $hold]
  close $marker
} else {
  utl::info FLW 961 "no negative slack, the routed database is kept"
}
