# Timing check of the routed database
# The routed and filled database is copied to 5_route.odb, which the
# finishing steps read, and then timed with the same extraction and corner
# scaling as sign-off. The copy is written first because extraction drops
# the router's patch wires (Metal2 to Metal4 minimum-area fixes). Only a
# miss, functional setup under ACU_ECO_SETUP_TARGET, hold under
# ACU_ECO_HOLD_MARGIN or a violation that the router left starts the repair,
# which runs in a session of its own (eco_repair.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file delete -force $::env(RESULTS_DIR)/5_eco.repair

source $::env(ACU_ROOT)/flow/scripts/extract_corners.tcl
acu_extract_corners $::env(RESULTS_DIR)/5_eco
source $::env(ACU_ROOT)/flow/scripts/eco_figures.tcl
set figures [acu_eco_figures]
utl::info FLW 960 "routed: [acu_eco_format $figures]"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max

lassign $figures setup hold slew capacitance bank functional
set route_nets [acu_route_violation_nets $::env(REPORTS_DIR)/5_route_drc.rpt]
utl::info FLW 969 "[llength $route_nets] signal nets in the router's remaining violations"
if {$setup < 0 || $functional < $::env(ACU_ECO_SETUP_TARGET) || $hold < $::env(ACU_ECO_HOLD_MARGIN)
    || $slew + $capacitance + $bank > 0 || [llength $route_nets] > 0} {
  set marker [open $::env(RESULTS_DIR)/5_eco.repair w]
  puts $marker $figures
  close $marker
} else {
  utl::info FLW 961 "routed database meets timing and electrical limits, ECO stage changes nothing"
}
