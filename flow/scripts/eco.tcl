# Timing check of the routed database
# The routed and filled database is copied to 5_route.odb, which the
# finishing steps read, and then timed with extracted parasitics at both
# corners. The copy is written first because extraction drops the router's
# patch wires (Metal2 to Metal4 minimum-area fixes). The repair runs in a
# session of its own (eco_repair.tcl).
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
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::info FLW 960 [format "routed: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, %d slew or capacitance violations" \
  $setup [total_negative_slack -max] $hold $electrical]
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max

# Sign-off reads 12% more capacitance at the slow corner than these rules, so
# slew and capacitance limits met here can still be broken there, and the
# repair, which keeps margins on both, always runs.
set marker [open $::env(RESULTS_DIR)/5_eco.repair w]
puts $marker [format "%.3f %.3f %d" $setup $hold $electrical]
close $marker
