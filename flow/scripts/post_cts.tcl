# Timing repair after the clock tree
# Port budgets count from the mean clock arrival at the registers, so the SDC
# is read again once the tree exists and before any repair.
set ::clock_tree_built 1
source $::env(ACU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup with the test controls low
# With ACU_FUNCTIONAL_SETUP set, setup is repaired with test_mode and scan_en
# held low, as sign-off's functional mode times them, and hold with both
# free, so that shift paths keep their hold repair. At 6.25 ns the scan
# enable's 1.875 ns budget to every flop is out of reach of the repair, and
# sign-off never times it at that budget.
proc acu_repair_after_tree {} {
  if {![info exists ::env(ACU_FUNCTIONAL_SETUP)] || !$::env(ACU_FUNCTIONAL_SETUP)} {
    repair_timing_helper
    return
  }
  foreach port {test_mode scan_en} {
    set_case_analysis 0 [get_ports $port]
  }
  repair_timing_helper -setup
  foreach port {test_mode scan_en} {
    unset_case_analysis [get_ports $port]
  }
  repair_timing_helper -hold
}

source $::env(ACU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
acu_repair_after_tree

# Rebuffer chains
# Setup repair can string dozens of rebuffer cells on a side path and then
# leave the main path worse than it found it (a 45-cell chain of buf_1 in the
# final revision's first tree). Such chains are taken out and the repair run
# once more. remove_buffers with no instance strips every buffer, so it is
# called only with the matched cells.
set chain_cells {}
foreach inst [$block getInsts] {
  if {[string match rebuffer* [lindex [split [$inst getName] /] end]]} {
    set cell [get_cells -quiet [$inst getName]]
    if {[llength $cell] == 1} {
      lappend chain_cells $cell
    }
  }
}
utl::info FLW 946 "[llength $chain_cells] rebuffer cells removed before the second repair"
if {[llength $chain_cells] > 0} {
  remove_buffers {*}$chain_cells
  estimate_parasitics -placement
  acu_repair_after_tree
}
detailed_placement
check_placement -verbose
