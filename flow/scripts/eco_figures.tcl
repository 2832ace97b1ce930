# Figures that the ECO stage compares before and after its repair
proc acu_eco_figures {} {
  set setup [expr {[acu_functional_only] ? [acu_functional_setup] : [worst_slack -max -corner slow]}]
  return [list $setup [worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [llength [acu_bank_slew_misses]] \
    [acu_functional_setup]]
}

proc acu_eco_format {figures} {
  lassign $figures setup hold slew capacitance bank functional
  return [format "setup WNS %.3f ns (slow), %.3f ns with the test controls low, hold WNS %.3f ns,\
    %d slew and %d capacitance violations, %d bank inputs over %.3f ns" \
    $setup $functional $hold $slew $capacitance $bank $::env(ACU_BANK_SLEW_LIMIT)]
}

# Functional mode
# The flow's SDC leaves scan_en and test_mode free so that shift paths get
# hold repair, while sign-off's functional mode holds both low. Setup is
# judged against the target the way sign-off sees it.
proc acu_functional_mode {on} {
  foreach port {scan_en test_mode} {
    if {$on} {
      set_case_analysis 0 [get_ports $port]
    } else {
      unset_case_analysis [get_ports $port]
    }
  }
}

# A grade with ACU_FUNCTIONAL_SETUP judges setup in functional mode alone,
# since its scan enable misses the functional period with the controls free
# and shift mode runs at 40 ns.
proc acu_functional_only {} {
  return [expr {[info exists ::env(ACU_FUNCTIONAL_SETUP)] && $::env(ACU_FUNCTIONAL_SETUP)}]
}

proc acu_functional_setup {} {
  acu_functional_mode 1
  set slack [worst_slack -max -corner slow]
  acu_functional_mode 0
  return $slack
}

# Bank inputs over the flow's own slew margin
# SDC can't hold a pin to a tighter limit than its Liberty's, so the bank
# inputs' slew is compared here with ACU_BANK_SLEW_LIMIT.
proc acu_bank_slew_misses {} {
  set misses {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] > $::env(ACU_BANK_SLEW_LIMIT)} {
        lappend misses [get_full_name $pin]
      }
    }
  }
  return $misses
}

# Drivers of nets with slew or capacitance violations go one drive strength
# up within their family (sg13g2_buf_2 to sg13g2_buf_4, for example)
proc acu_upsize_violating_drivers {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set stream [open $report]
  set names [acu_bank_slew_misses]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\S+)\s.*VIOLATED} $line -> name]} {
      lappend names $name
    }
  }
  close $stream
  set drivers {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set resized 0
  foreach cell [dict keys $drivers] {
    set master [get_property [get_cells $cell] ref_name]
    if {![regexp {^(.*_)(\d+)$} $master -> family drive]} continue
    set stronger {}
    foreach candidate [get_lib_cells -quiet */${family}*] {
      set name [get_name $candidate]
      if {[regexp "^${family}(\\d+)\$" $name -> size] && $size > $drive
          && ($stronger eq "" || $size < [lindex $stronger 1])} {
        set stronger [list $name $size]
      }
    }
    if {$stronger ne ""} {
      replace_cell $cell [lindex $stronger 0]
      incr resized
    }
  }
  return $resized
}


# Hold delay cells on functional setup paths under the target
# Hold repair before routing judges hold on estimated parasitics, and can
# leave a delay cell on a path that the routed, extracted database no longer
# needs it for: the final revision's s_axi_awvalid input path carried a
# sg13g2_dlygate4sd3_1 (0.66 ns at the slow corner) with 0.30 ns of hold
# slack through it at the fast corner. Each delay cell on a functional path
# under the setup target steps down the ladder while the worst hold slack
# through its output, over every corner and mode, stays at or above the
# floor; a step that goes under it is undone. Returns the cells changed.
set ::acu_delay_ladder {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}

proc acu_hold_slack_through {pin} {
  set ends [find_timing_paths -through $pin -path_delay min]
  if {[llength $ends] == 0} {
    return 1e30
  }
  return [get_property [lindex $ends 0] slack]
}

proc acu_trim_hold_cells {target floor} {
  acu_functional_mode 1
  set candidates {}
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
                 -endpoint_path_count 1 -slack_max $target] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      if {[lsearch -exact $::acu_delay_ladder [get_property $cell ref_name]] >= 0} {
        dict set candidates [get_full_name $cell] [get_full_name $pin]
      }
    }
  }
  acu_functional_mode 0
  set changed {}
  dict for {cell pin} $candidates {
    set master [get_property [get_cells $cell] ref_name]
    set before [acu_hold_slack_through [get_pins $pin]]
    set kept $master
    foreach smaller [lrange $::acu_delay_ladder [expr {[lsearch -exact $::acu_delay_ladder $master] + 1}] end] {
      replace_cell $cell $smaller
      set slack [acu_hold_slack_through [get_pins $pin]]
      if {$slack < $floor} {
        replace_cell $cell $kept
        break
      }
      set kept $smaller
    }
    set after [acu_hold_slack_through [get_pins $pin]]
    utl::info FLW 967 [format "delay cell %s: %s to %s, hold slack through it %.3f to %.3f ns (floor %.3f)" \
      $cell $master $kept $before $after $floor]
    if {$kept ne $master} {
      lappend changed $cell
    }
  }
  return $changed
}

# Signal nets in the detailed router's last report
# The router can end its iterations with a few violations left, all on
# nets that it could not move off a strap or each other. The ECO stage
# removes those nets' wires and routes them again.
proc acu_route_violation_nets {report} {
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    # Split on spaces, not as a Tcl list, which would drop the backslashes
    # of escaped names such as gen_slot_ram\[3\] that the database keeps
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VSS} && $name ni $names} {
        lappend names $name
      }
    }
  }
  close $stream
  return $names
}
