# Timing in functional mode after placement or the clock tree, with the memory paths of the plan
# Clocks are ideal before the tree, so hold figures are only indicative there.
# The scan enable is held low as in the func mode of sign-off, since its net
# is stitched after global placement and only buffered by the next repair.

source $::env(SCRIPTS_DIR)/load.tcl
set database [file tail $::env(ACU_REPORT_ODB)]
if {[string match 4_* $database]} {
  load_design $database 4_cts.sdc
  set_propagated_clock [all_clocks]
  set clocks "propagated clocks"
} else {
  load_design $database 2_floorplan.sdc
  set clocks "ideal clocks"
}
source [file join [file dirname $::env(SDC_FILE)] func.sdc]
estimate_parasitics -placement

set report [open $::env(ACU_REPORT) w]
proc line {text} {
  puts $text
  puts $::report $text
}

# Whole design
line [format "func setup: WNS %.3f ns, TNS %.2f ns (slow corner)" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
line [format "func hold: WNS %.3f ns (fast corner, %s), %.3f ns (slow corner)" \
  [worst_slack -min -corner fast] $clocks [worst_slack -min -corner slow]]

# SRAM inputs from the entry cycle
foreach pin {A_ADDR* A_REN A_MEN A_WEN A_DIN*} {
  set pins [get_pins -hierarchical */u_macro/$pin]
  set setup [get_property [lindex [find_timing_paths -to $pins -path_delay max -corner slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $pins -path_delay min -corner fast] 0] slack]
  set slow_hold [get_property [lindex [find_timing_paths -to $pins -path_delay min -corner slow] 0] slack]
  line [format "SRAM %-7s setup slack %.3f ns (slow), hold slack %.3f ns (fast), %.3f ns (slow)" \
    $pin $setup $hold $slow_hold]
}

# SRAM read to the data registers (E2)
set douts [get_pins -hierarchical */u_macro/A_DOUT*]
set path [lindex [find_timing_paths -through $douts -path_delay max -corner slow] 0]
line [format "SRAM read to E2: worst slack %.3f ns (slow)" [get_property $path slack]]

# Worst paths
puts $report ""
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $::env(ACU_REPORT)
report_checks -through $douts -path_delay max -corner slow -fields {slew cap fanout} >> $::env(ACU_REPORT)
report_checks -to [get_pins -hierarchical */u_macro/A_ADDR*] -path_delay max -corner slow >> $::env(ACU_REPORT)
report_checks -path_delay max -corner slow >> $::env(ACU_REPORT)
