# Slew and hold at every bank input pin, at the one corner this session loads
# Reads sign-off's own SPEF of that corner, so the figures are the ones
# sign-off judged. Each pin also gets the delay cells on its buffer chain
# back to the logic that drives it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef $::env(ACU_SIGNOFF_SPEF)

# Delay cells between a pin and the first cell that is not a buffer
proc delay_cells {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} break
    if {[string match sg13g2_dlygate* [[$driver getMaster] getName]]} {
      lappend found [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return $found
}

set report [open $::env(ACU_REPORT) w]
puts $report "pin master slew_ns hold_ns delay_cells"
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set hold [get_property $pin slack_min]
    if {$hold eq ""} {
      set hold none
    }
    set cells [delay_cells $iterm]
    puts $report "[get_full_name $pin] [[$inst getMaster] getName] [get_property $pin slew_max] $hold\
      [expr {[llength $cells] ? [join $cells ,] : "-"}]"
  }
}
close $report
