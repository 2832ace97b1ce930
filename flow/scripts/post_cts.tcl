# Timing repair after the clock tree
# Port budgets count from the mean clock arrival at the registers, so the SDC
# is read again once the tree exists and before any repair.
set ::clock_tree_built 1
source $::env(ACU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(ACU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper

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
  repair_timing_helper
}
detailed_placement
check_placement -verbose
