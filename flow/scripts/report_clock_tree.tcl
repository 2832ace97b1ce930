# Clock tree report of a database after the tree, both clocks propagated

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set report [open $::env(ACU_CLOCK_REPORT) w]
proc line {text} {
  puts $text
  puts $::report $text
}
proc fail {text} {
  line "FAIL $text"
  close $::report
  exit 1
}

# Design and parasitics
set database $::env(ACU_CLOCK_ODB)
if {![file exists $database]} {
  fail "no database at $database"
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $database].spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted from [file tail $spef]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Constraints
# The SDC takes its port references from the built tree, as after the tree in the flow.
set ::clock_tree_built 1
source [file join [file dirname $::env(SDC_FILE)] func.sdc]
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Arrivals are searched only on demand, so a full search runs before any pin is read
report_worst_slack -max
report_worst_slack -min

set scenes $::env(CORNERS)
set slow slow
if {$slow ni $scenes} {
  fail "no $slow corner among $scenes"
}
set clock_names {clk hclk}
set clock_gates {sg13g2_slgcp_1 sg13g2_lgcp_1}
set fanout_limit 8

line "Clock tree of [file tail $database], parasitics $parasitics"
line "Arrivals are the midpoint of the early and late arrival at the active edge, derates in, at the $slow corner."

# Register and macro clock pins
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}

# Kinds of cell on the tree
set kinds [dict create]
proc kind {instance} {
  set name [get_property $instance ref_name]
  if {[dict exists $::kinds $name]} {
    return [dict get $::kinds $name]
  }
  set cell [lindex [get_lib_cells -quiet -of_objects $instance] 0]
  if {$name in $::clock_gates} {
    set kind gate
  } elseif {$cell ne "" && [get_property $cell is_buffer]} {
    set kind buffer
  } elseif {$cell ne "" && [get_property $cell is_inverter]} {
    set kind inverter
  } else {
    set kind other
  }
  dict set ::kinds $name $kind
  return $kind
}

# Early and late arrival of the clock's rise at the pin, per scene, in seconds
proc arrivals {pin clock} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> scene name mark]} continue
      if {$name ne $clock} continue
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
      if {[dict exists $found $scene $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $scene $side]]
      }
      dict set found $scene $side $time
    }
    $paths finish
  }
  return $found
}

proc mean_arrival {pin clock scene} {
  set found [arrivals $pin $clock]
  if {![dict exists $found $scene min] || ![dict exists $found $scene max]} {
    fail "$clock has no propagated arrival at [get_full_name $pin] at the $scene corner"
  }
  return [expr {([dict get $found $scene min] + [dict get $found $scene max]) / 2 * 1e9}]
}

proc worst_slew {pin scene} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [sta::Vertex_slew_scenes_string $vertex $edge [list [sta::find_scene $scene]] max 0 6]
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

proc statistics {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
}

# Port registers
# Resets and test controls reach nearly every register, so only data ports count.
set controls {rst_n hresetn test_mode scan_en}
set sources {}
foreach name $clock_names {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    fail "no clock $name in the constraints"
  }
  if {![get_property $clock is_propagated]} {
    fail "clock $name is not propagated"
  }
  lappend sources {*}[get_full_name [get_property $clock sources]]
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni [concat $sources $controls]} { lappend inputs $port }
}
set outputs [all_outputs]
set capturing [dict create]
foreach pin [get_fanout -from $inputs -flat -endpoints_only -trace_arcs enabled] {
  if {[$pin is_top_level_port]} continue
  dict set capturing [get_full_name [$pin instance]] 1
}
set launching [dict create]
foreach pin [get_fanin -to $outputs -flat -startpoints_only -trace_arcs enabled] {
  if {[$pin is_top_level_port]} continue
  dict set launching [get_full_name [$pin instance]] 1
}

# Per clock
foreach name $clock_names {
  set clock [get_clocks $name]
  set period [get_property $clock period]
  set root [get_nets -quiet [get_full_name [get_property $clock sources]]]
  if {$root eq ""} {
    fail "clock $name has no port net"
  }

  # Walk the tree from the port through buffers, inverters and clock gates
  set counts [dict create buffer 0 inverter 0 gate 0 load 0 other 0 diode 0]
  set tree_pins [list]
  set registers [dict create]
  set macros [dict create]
  set fanouts [list]
  set gate_objects [dict create]
  set queue [list [list $root 0 0 ""]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level gated gate
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]

    # Antenna diodes count as loads on the net but not to its fanout, as
    # sign-off counts them
    set counted 0
    foreach pin $loads {
      if {![string match *antenna* [get_property [$pin instance] ref_name]]} {
        incr counted
      }
    }
    lappend fanouts [list $counted [get_full_name $net]]
    foreach pin $loads {
      lappend tree_pins $pin
      set instance [$pin instance]
      if {[dict exists $sinks [get_full_name $pin]]} {
        if {[string match spare_* [get_full_name $instance]]} {
          fail "clock $name reaches spare flop [get_full_name $instance]"
        }
        set target [expr {[get_property $instance is_memory] ? "macros" : "registers"}]
        dict set $target [get_full_name $pin] [list $level $gated [get_full_name $instance] $gate]
        continue
      }
      set kind [kind $instance]
      if {$kind eq "other"} {
        dict incr counts other
        if {[string match *antenna* [get_property $instance ref_name]]} {
          dict incr counts diode
        }
        continue
      }
      if {$kind eq "gate"} {
        dict set gate_objects [string map {\\ ""} [get_full_name $instance]] $instance
      }
      set driven 0
      foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next eq "" || $next eq "NULL"} continue
        incr driven
        lappend tree_pins $output
        lappend queue [list $next [expr {$level + 1}] [expr {$gated || $kind eq "gate"}] \
          [expr {$kind eq "gate" ? [get_full_name $instance] : $gate}]]
      }
      dict incr counts [expr {$driven ? $kind : "load"}]
    }
  }
  if {![dict size $registers]} {
    fail "clock $name reaches no register"
  }
  if {[dict get $counts buffer] + [dict get $counts inverter] == 0} {
    fail "clock $name has no tree: no buffer or inverter between the port and its registers"
  }

  # Insertion delay
  set times [dict create]
  dict for {pin entry} $registers {
    dict set times $pin [mean_arrival [dict get $sinks $pin] $name $slow]
  }
  lassign [statistics [dict values $times]] low mean high
  line ""
  line [format "Clock %s, period %.3f ns, %d registers" $name $period [dict size $registers]]
  line [format "  insertion delay    min %.3f  mean %.3f  max %.3f ns" $low $mean $high]

  # Port registers
  set port_times [dict create]
  set captured 0
  set launched 0
  dict for {pin entry} $registers {
    set instance [lindex $entry 2]
    set at_input [dict exists $capturing $instance]
    set at_output [dict exists $launching $instance]
    if {!$at_input && !$at_output} continue
    incr captured $at_input
    incr launched $at_output
    dict set port_times $instance [dict get $times $pin]
  }
  if {![dict size $port_times]} {
    fail "clock $name has no register at a port"
  }
  lassign [statistics [dict values $port_times]] port_low port_mean port_high
  set earliest [lindex [lsort -stride 2 -index 1 -real $port_times] 0]
  set latest [lindex [lsort -stride 2 -index 1 -real -decreasing $port_times] 0]
  line [format "  port registers     %d (%d capture from inputs, %d launch to outputs)" \
    [dict size $port_times] $captured $launched]
  line [format "  port skew range    %.3f ns, latest minus earliest port register (earliest %.3f at %s, latest %.3f at %s)" \
    [expr {$port_high - $port_low}] $port_low $earliest $port_high $latest]
  set distance -1
  dict for {instance time} $port_times {
    if {abs($time - $mean) > $distance} {
      set distance [expr {abs($time - $mean)}]
      set farthest $instance
    }
  }
  line [format "  port from mean     %.3f ns, largest distance of a port register from the mean arrival of all %d registers, %.3f ns (%+.3f at %s)" \
    $distance [dict size $registers] $mean [expr {[dict get $port_times $farthest] - $mean}] $farthest]

  # Memory clock pins
  if {[dict size $macros]} {
    set offsets {}
    set rows {}
    dict for {pin entry} $macros {
      set arrival [mean_arrival [dict get $sinks $pin] $name $slow]
      lappend offsets [expr {$arrival - $mean}]
      lappend rows [list $pin $arrival]
    }
    lassign [statistics $offsets] offset_low offset_mean offset_high
    line [format "  SRAM clock pins    %d, against the register mean min %+.3f  mean %+.3f  max %+.3f ns" \
      [dict size $macros] $offset_low $offset_mean $offset_high]
    foreach row [lsort -dictionary -index 0 $rows] {
      lassign $row pin arrival
      line [format "    %-48s %.3f ns (%+.3f)" $pin $arrival [expr {$arrival - $mean}]]
    }
  } else {
    line "  SRAM clock pins    none"
  }

  # Scheduled groups
  # Clock gates that the tree joined late and free registers that it joined
  # early, from the schedule that the tree stage wrote, each with its
  # registers' mean offset from the mean of all registers, and the worst
  # setup and hold at the gate's enable and the registers' inputs (capture)
  # and from their outputs (launch). The shift of the mean is the sum of
  # count times offset over all registers.
  set schedule ""
  if {[info exists ::env(ACU_CLOCK_SCHEDULE)] && $::env(ACU_CLOCK_SCHEDULE) ne ""} {
    set schedule $::env(ACU_CLOCK_SCHEDULE)
  }
  if {$name eq "clk" && $schedule ne ""} {
    if {![file exists $schedule]} {
      fail "no list of late clock gates at $schedule"
    }
    set scheduled {}
    set stream [open $schedule]
    foreach entry [split [string trim [read $stream]] "\n"] {
      if {$entry ne ""} {
        lappend scheduled [list [lindex $entry 0] [string map {\\ ""} [lindex $entry 1]]]
      }
    }
    close $stream
    line [format "  scheduled groups   %d: gates joined one level late, registers one level early" [llength $scheduled]]
    line [format "    %-5s %-46s %5s %8s %8s %8s %8s %8s %8s" when group regs offset reg_ns setup_in setup_out hold_in hold_out]
    set weighted 0.0
    foreach group $scheduled {
      lassign $group when gate
      set members {}
      dict for {pin entry} $registers {
        if {$when eq "late" && [string map {\\ ""} [lindex $entry 3]] eq $gate} {
          lappend members $pin
        } elseif {$when eq "early" && [string match $gate [string map {\\ ""} [lindex $entry 2]]]} {
          lappend members $pin
        }
      }
      if {![llength $members]} {
        fail "scheduled group $gate has no register"
      }
      set offsets [lmap pin $members {expr {[dict get $times $pin] - $mean}}]
      set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
      set weighted [expr {$weighted + [llength $members] * $offset}]
      set worst [dict create setup_in 1e9 setup_out 1e9 hold_in 1e9 hold_out 1e9]
      set capturing_cells [expr {$when eq "late" ? [list [dict get $gate_objects $gate]] : {}}]
      foreach pin $members {
        lappend capturing_cells [[dict get $sinks $pin] instance]
      }
      foreach instance $capturing_cells {
        foreach data [get_pins -of_objects $instance -filter "direction == input"] {
          if {[get_property $data is_register_clock]} continue
          foreach {key property} {setup_in slack_max hold_in slack_min} {
            set slack [get_property $data $property]
            if {$slack ne "" && $slack < [dict get $worst $key]} { dict set worst $key $slack }
          }
        }
      }
      foreach pin $members {
        set instance [[dict get $sinks $pin] instance]
        foreach data [get_pins -of_objects $instance -filter "direction == output"] {
          foreach {key property} {setup_out slack_max hold_out slack_min} {
            set slack [get_property $data $property]
            if {$slack ne "" && $slack < [dict get $worst $key]} { dict set worst $key $slack }
          }
        }
      }
      line [format "    %-5s %-46s %5d %+8.3f %8.2f %8.3f %8.3f %8.3f %8.3f" $when $gate [llength $members] $offset \
        [expr {[llength $members] * $offset}] {*}[dict values $worst]]
    }
    line [format "  schedule shift     %+.4f ns of the mean arrival from the scheduled groups (%.2f register-ns over %d registers)" \
      [expr {$weighted / [dict size $registers]}] $weighted [dict size $registers]]
  }

  # Tree
  set levels [lmap entry [dict values $registers] {lindex $entry 0}]
  line [format "  tree               %d buffers, %d inverters, %d clock gates, %d dummy loads" \
    [dict get $counts buffer] [dict get $counts inverter] [dict get $counts gate] [dict get $counts load]]
  line [format "  levels             %d to %d cells between the port and a register" \
    [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]
  if {[dict get $counts other]} {
    line "  other loads        [dict get $counts other] pins on the tree that are neither sinks nor tree cells, [dict get $counts diode] of them antenna diodes"
  }

  # Fanout
  set fanouts [lsort -integer -decreasing -index 0 $fanouts]
  set over [lmap entry $fanouts {expr {[lindex $entry 0] > $fanout_limit ? $entry : [continue]}}]
  lassign [lindex $fanouts 0] largest largest_net
  line [format "  largest fanout     %d on %s, %d of %d nets over the Liberty limit of %d" \
    $largest $largest_net [llength $over] [llength $fanouts] $fanout_limit]
  foreach entry $over {
    line [format "    %-48s %d" [lindex $entry 1] [lindex $entry 0]]
  }

  # Slew
  foreach scene $scenes {
    set worst 0.0
    set worst_pin ""
    foreach pin $tree_pins {
      set slew [worst_slew $pin $scene]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    if {$worst_pin eq ""} {
      fail "no slew on the $name tree at the $scene corner"
    }
    line [format "  worst slew %-7s %.3f ns at %s" $scene $worst $worst_pin]
  }

  # Gated share
  set behind 0
  foreach entry [dict values $registers] { incr behind [lindex $entry 1] }
  line [format "  gated              %d of %d registers behind a clock gate (%.1f%%)" \
    $behind [dict size $registers] [expr {100.0 * $behind / [dict size $registers]}]]
  dict set totals $name [list $behind [dict size $registers] [dict size $macros]]
}

# Whole design
set behind 0
set reached 0
set reached_macros 0
dict for {name entry} $totals {
  lassign $entry gated count macro_count
  incr behind $gated
  incr reached $count
  incr reached_macros $macro_count
}
set all 0
set memories 0
set spares 0
dict for {pin object} $sinks {
  if {[get_property [$object instance] is_memory]} {
    incr memories
  } elseif {[string match spare_* [get_full_name [$object instance]]]} {
    incr spares
  } else {
    incr all
  }
}
line ""
line [format "Registers: %d, of which %d are reached from the clock ports and %d are behind a clock gate (%.1f%%)" \
  $all $reached $behind [expr {100.0 * $behind / $all}]]
line "Spare flops: $spares, their clock pins tied low, on no tree"
line "SRAM macros: $memories, of which $reached_macros are reached from the clock ports"
if {!$memories || $reached_macros < $memories} {
  fail "the clock reaches $reached_macros of $memories SRAM macros"
}
close $report
