# Timing repair on the routed database
# A late fix only: the earlier stages are meant to leave nothing here. It
# steps down hold delay cells that functional setup paths under the target
# carry and hold no longer needs, sizes next and buffers only off the entry
# cycle, routes the changed nets
# incrementally with antenna repair, and fails when the result is worse
# than what came in.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_$corner.spef
}
source $::env(ACU_ROOT)/flow/scripts/eco_figures.tcl
set marker [open $::env(RESULTS_DIR)/5_eco.repair]
set before [string trim [read $marker]]
close $marker
utl::info FLW 962 "before repair: [acu_eco_format $before]"

# Entry cycle
# The walk entry's address and enables reach the banks in one cycle with
# the banks' clock leading by ACU_SRAM_CLOCK_LEAD, so a buffer on those
# nets costs setup directly. Their nets are closed to buffering, and only
# their cells may be resized.
set block [ord::get_db_block]
set bank_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [regexp {^A_(ADDR|MEN|REN|WEN)} $pin]} {
      lappend bank_inputs [get_pins [$inst getName]/$pin]
    }
  }
}
set entry_nets [get_nets -of_objects [get_fanin -to $bank_inputs -flat]]
set_dont_touch $entry_nets
utl::info FLW 963 "[llength $entry_nets] entry-cycle nets closed to buffering"

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental -allow_congestion

# Slew and capacitance by sizing
# repair_design rebuilds every net's tree from the incremental global
# route, which fails on nets that the detailed router left in one gcell
# (RSZ-0074), so drivers of violating nets are sized up here instead.
for {set round 0} {$round < 3} {incr round} {
  set resized [acu_upsize_violating_drivers $::env(RESULTS_DIR)/5_eco_violators.rpt]
  utl::info FLW 966 "electrical round $round: $resized drivers sized up"
  if {$resized == 0} break
}

# Hold delay cells that functional setup paths under the target no longer
# need at their size. The floor leaves 0.03 ns over the hold repair's own
# margin below for the rerouted nets.
set trimmed [acu_trim_hold_cells $::env(ACU_ECO_SETUP_TARGET) [expr {$::env(ACU_ECO_HOLD_MARGIN) + 0.05}]]
utl::info FLW 968 "[llength $trimmed] hold delay cells stepped down"

# Functional setup to its target by sizing alone, then every mode
# Buffer removal stays off on the routed database, because its slew
# estimate (Resizer::stitchTrees) crashed OpenROAD with signal 11 on the
# final revision, and the wiring of a removed buffer's nets would be lost.
acu_functional_mode 1
repair_timing -setup -setup_margin $::env(ACU_ECO_SETUP_TARGET) -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_last_gasp
if {[acu_functional_only]} {
  repair_timing -setup -setup_margin 0.02 -skip_buffer_removal
  acu_functional_mode 0
} else {
  acu_functional_mode 0
  repair_timing -setup -setup_margin 0.02 -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_last_gasp
  repair_timing -setup -setup_margin 0.02 -skip_buffer_removal
}
repair_timing -hold -hold_margin [expr {$::env(ACU_ECO_HOLD_MARGIN) + 0.02}]
unset_dont_touch $entry_nets

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets that the router leaves in violation are routed again after this
# session, with every other net held (reroute.tcl)
global_route -end_incremental -allow_congestion

# Route and antennas
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route_eco.odb

# Guard
source $::env(ACU_ROOT)/flow/scripts/extract_corners.tcl
acu_extract_corners $::env(RESULTS_DIR)/5_eco_after
set after [acu_eco_figures]
utl::info FLW 964 "after repair: [acu_eco_format $after]"
lassign $before setup_before hold_before slew_before capacitance_before bank_before functional_before
lassign $after setup_after hold_after slew_after capacitance_after bank_after functional_after
if {$setup_after < min($setup_before, 0.0) - 0.001 || $hold_after < min($hold_before, 0.0) - 0.001
    || $slew_after + $capacitance_after + $bank_after > $slew_before + $capacitance_before + $bank_before} {
  utl::error FLW 965 "the ECO left the routed database worse than it found it"
}
file rename -force $::env(RESULTS_DIR)/5_route_eco.odb $::env(RESULTS_DIR)/5_route.odb
