# Nets that the detailed router left in violation at the end of the ECO
# stage
# The router's last report is the ECO stage's own where its repair ran, and
# the routing stage's otherwise. Its signal nets are listed, and when there
# are any their wiring goes and the database is written for eco_route.py,
# which routes them in Metal2 to Metal4 in a scratch copy where every other
# net is held, and eco_splice.py, which copies that wiring back. A
# violation of a supply net alone can't be mended so, and stops the stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(ACU_ROOT)/flow/scripts/eco_figures.tcl

set report $::env(REPORTS_DIR)/[expr {[file exists $::env(RESULTS_DIR)/5_eco.repair] ? "eco_drc.rpt" : "5_route_drc.rpt"}]
if {![file exists $report]} {
  utl::error FLW 981 "no router report at $report"
}
set stream [open $report]
set markers [regexp -all -line {^violation type} [read $stream]]
close $stream
set names [acu_route_violation_nets $report]
if {$markers > 0 && [llength $names] == 0} {
  utl::error FLW 982 "$markers violations in $report, none of them on a signal net"
}
utl::info FLW 983 "$markers violations in [file tail $report], [llength $names] signal nets: [join $names]"

set stream [open $::env(REPORTS_DIR)/reroute_nets.txt w]
if {[llength $names] > 0} {
  puts $stream [join $names \n]
}
close $stream

# The script runs at top level, where return would be an error
if {[llength $names] > 0} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 984 "no net $name in the routed database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  orfs_write_db $::env(RESULTS_DIR)/5_reroute_patched.odb
}
