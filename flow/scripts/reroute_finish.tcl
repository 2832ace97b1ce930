# The rerouted nets' wiring, spliced into the routed database
# (reroute.tcl), checked for antennas and placement and timed with
# sign-off's extraction; any antenna violation or a setup or hold miss
# stops the stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_reroute_spliced.odb 5_route.sdc
set_propagated_clock [all_clocks]

if {[check_antennas -report_file $::env(REPORTS_DIR)/reroute_antennas.log]} {
  utl::error FLW 985 "the rerouted nets break antenna rules, see reroute_antennas.log"
}
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route_rerouted.odb

source $::env(ACU_ROOT)/flow/scripts/extract_corners.tcl
acu_extract_corners $::env(RESULTS_DIR)/5_reroute
source $::env(ACU_ROOT)/flow/scripts/eco_figures.tcl
set figures [acu_eco_figures]
utl::info FLW 986 "rerouted: [acu_eco_format $figures]"
lassign $figures setup hold
if {$setup < 0 || $hold < 0} {
  utl::error FLW 987 "the rerouted database misses timing"
}
set stream [open $::env(REPORTS_DIR)/reroute_nets.txt]
foreach name [split [string trim [read $stream]] \n] {
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} {
    utl::warn FLW 988 "STA finds no net $name to report"
    continue
  }
  report_checks -through $net -path_delay max -format end
}
close $stream
file rename -force $::env(RESULTS_DIR)/5_route_rerouted.odb $::env(RESULTS_DIR)/5_route.odb
