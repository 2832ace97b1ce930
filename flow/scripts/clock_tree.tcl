# Clock tree stage
# The tree is built here rather than by clock_tree_synthesis. Every register
# sits the same number of cells below its trunk's end: each clock gate gets
# the buffer levels that its own fanout needs, and the levels above join
# gates, buffers and free registers of equal depth, nearest first. Buffer
# sizes then even out the delays of each level, so no branch carries dummy
# loads or delay cells.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

source $::env(ACU_ROOT)/flow/scripts/pre_cts.tcl

set block [ord::get_db_block]
set fanout_limit $::env(ACU_CLOCK_FANOUT)
set buffer_sizes $::env(ACU_CLOCK_BUFFERS)
set start_master [[ord::get_db] findMaster [lindex $buffer_sizes 0]]

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Groups of at most fanout_limit points, by halving along the longer side.
# The first half takes a whole number of groups, so no group is left short
# except the last.
proc groups {points} {
  set count [llength $points]
  if {$count <= $::fanout_limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set needed [expr {($count + $::fanout_limit - 1) / $::fanout_limit}]
  set split [expr {(($needed + 1) / 2) * $::fanout_limit}]
  concat [groups [lrange $sorted 0 [expr {$split - 1}]]] [groups [lrange $sorted $split end]]
}

# One buffer driving a group, at the group's centre unless placed
proc drive_group {clock group {location {}}} {
  set net [[lindex $group 0 0] getNet]
  set x 0
  set y 0
  foreach point $group {
    incr x [lindex $point 1]
    incr y [lindex $point 2]
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  if {$location ne ""} {
    lassign $location - x y
  }
  set index [incr ::tree_index($clock)]
  set buffer [odb::dbInst_create $::block $::start_master "clock_buffer_${clock}_$index"]
  set output [odb::dbNet_create $::block "clock_net_${clock}_$index"]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  foreach point $group {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  place_centred $buffer $x $y
  lappend ::tree_buffers $buffer
  return [pin_point [$buffer findITerm A]]
}

# Levels below one driver until it drives at most fanout_limit pins
proc build_levels {clock points} {
  set levels 0
  while {[llength $points] > $::fanout_limit} {
    set points [lmap group [groups $points] {drive_group $clock $group}]
    incr levels
  }
  return $levels
}

# Halves of equal size along the longer side
proc halves {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set split [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$split - 1}]] [lrange $sorted $split end]
}

# Distribution above the joined levels
# A quarter split per level, each buffer at the centre of its quarter, down
# to quarters of at most fanout_limit pins. All quarters split the same number
# of times, so every path crosses the same number of buffers, and sibling
# wires are about equally long.
proc distribute {clock points depth} {
  if {$depth == 0} {
    return [drive_group $clock $points]
  }
  set quarters {}
  foreach half [halves $points] {
    lappend quarters {*}[halves $half]
  }
  set children {}
  foreach quarter $quarters {
    if {[llength $quarter] > 0} {
      lappend children [distribute $clock $quarter [expr {$depth - 1}]]
    }
  }
  drive_group $clock $children
}

# Gates on critical enables
# A gate's clock arrives as many buffer delays before its registers as its
# branch is deep, and its enable is checked against that early edge. Gates
# whose enable has less than ACU_LATE_GATE_SLACK of setup slack with ideal
# clocks join the tree one level late, which clocks the gate and its
# registers one buffer delay after the others.
estimate_parasitics -placement
set late_gates [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_slgcp_1 sg13g2_lgcp_1}} continue
  set slack [get_property [get_pins "[$inst getName]/GATE"] slack_max]
  if {$slack ne "" && $slack < $::env(ACU_LATE_GATE_SLACK)} {
    dict set late_gates [$inst getName] $slack
  }
}
utl::info FLW 957 "[dict size $late_gates] clock gates on critical enables: [lsort [dict keys $late_gates]]"

# Gates named late
# Gates that match ACU_LATE_GATES join late as well, for their registers'
# data inputs rather than their enables. A grade names them in its settings.
set named_patterns [expr {[info exists ::env(ACU_LATE_GATES)] ? $::env(ACU_LATE_GATES) : {}}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_slgcp_1 sg13g2_lgcp_1}} continue
  foreach pattern $named_patterns {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]] && ![dict exists $late_gates [$inst getName]]} {
      dict set late_gates [$inst getName] [get_property [get_pins "[$inst getName]/GATE"] slack_max]
    }
  }
}
utl::info FLW 947 "[dict size $late_gates] clock gates join late with those named in ACU_LATE_GATES"

# Early registers
# Free registers that match ACU_EARLY_REGISTERS join the tree one level
# early, which clocks them one buffer delay before the others. A grade uses
# it for port registers whose input hold would otherwise need delay cells on
# a port net that also feeds a clock gate's enable.
set early_patterns [expr {[info exists ::env(ACU_EARLY_REGISTERS)] ? $::env(ACU_EARLY_REGISTERS) : {}}]
proc early_register {name} {
  foreach pattern $::early_patterns {
    if {[string match $pattern [string map {\\ ""} $name]]} {
      return 1
    }
  }
  return 0
}

# Schedule
# The late gates and the early registers' patterns, for the clock report
set schedule [open $::env(RESULTS_DIR)/4_cts_schedule.txt w]
dict for {gate slack} $late_gates {
  puts $schedule [format "late %s %.3f" $gate $slack]
}
foreach pattern $early_patterns {
  puts $schedule "early $pattern"
}
close $schedule

set ::tree_buffers {}
foreach root $::acu_tree_roots clock {clk hclk} {
  set ::tree_index($clock) 0
  set root_net [$block findNet $root]
  set entering [dict create]

  # Branches below the clock gates
  set free {}
  set gate_count 0
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm GCLK]
    if {$output eq "NULL"} {
      if {[early_register [$inst getName]]} {
        dict lappend entering 1 [pin_point $iterm]
      } else {
        lappend free [pin_point $iterm]
      }
      continue
    }
    set sinks [lmap sink [[$output getNet] getITerms] {expr {[$sink isInputSignal] ? [pin_point $sink] : [continue]}}]
    set depth [expr {[build_levels $clock $sinks] + 2}]

    # The gate has the drive of the smallest buffer, so it drives its branch
    # through a buffer of its own beside it
    set loads [lmap sink [[$output getNet] getITerms] {expr {[$sink isInputSignal] ? [pin_point $sink] : [continue]}}]
    drive_group $clock $loads [pin_point $output]
    set point [pin_point $iterm]
    if {[dict exists $late_gates [$inst getName]]} {
      incr depth -1
    }
    dict lappend entering $depth $point
    incr gate_count
  }

  # Bank drivers
  # Each pair of slot banks, and the context bank, gets a driver of its own
  # that joins ACU_SRAM_CLOCK_LEVELS levels above the registers, so the banks
  # are clocked about that many buffer delays less one early. The driver's
  # size sets the lead exactly once the tree is sized.
  if {$clock eq "clk"} {
    set banks [lsort -dictionary -index 0 $::acu_sram_clock_pins]
    set pairs {}
    set slot_banks {}
    foreach entry $banks {
      set iterm [[$block findInst [lindex $entry 0]] findITerm [lindex $entry 1]]
      $iterm connect $root_net
      if {[[[$iterm getInst] getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
        lappend pairs [list [pin_point $iterm]]
      } else {
        lappend slot_banks [pin_point $iterm]
      }
    }
    for {set index 0} {$index < [llength $slot_banks]} {incr index 2} {
      lappend pairs [lrange $slot_banks $index [expr {$index + 1}]]
    }
    set ::bank_drivers {}
    foreach pair $pairs {
      dict lappend entering $::env(ACU_SRAM_CLOCK_LEVELS) [drive_group $clock $pair]
      lappend ::bank_drivers [lindex $::tree_buffers end]
      set ::tree_buffers [lrange $::tree_buffers 0 end-1]
    }
  }
  set deepest [tcl::mathfunc::max 1 {*}[dict keys $entering]]

  # Levels above, joining branches of equal depth
  set points $free
  set level 0
  while {$level < $deepest} {
    if {[llength $points] > 0} {
      set points [lmap group [groups $points] {drive_group $clock $group}]
    }
    incr level
    if {[dict exists $entering $level]} {
      lappend points {*}[dict get $entering $level]
    }
  }

  # Distribution from the trunk's end, which drives the top quarters
  set leaves [expr {([llength $points] + $fanout_limit - 1) / $fanout_limit}]
  set depth 0
  while {$leaves > 1} {
    set leaves [expr {($leaves + 3) / 4}]
    incr depth
  }
  if {$depth > 0} {
    set quarters {}
    foreach half [halves $points] {
      lappend quarters {*}[halves $half]
    }
    foreach quarter $quarters {
      distribute $clock $quarter [expr {$depth - 1}]
    }
  }
  utl::info FLW 953 [format "%s tree: %d gates, %d free registers, %d buffers, %d joined levels and %d distribution levels below %s" \
    $clock $gate_count [llength $free] $::tree_index($clock) $level $depth $root]
}

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Sizes by load
# Every tree buffer starts at the smallest size and is upsized while the
# slowest transition at the pins that it drives is over the target at the
# slow corner.
set ::clock_tree_built 1
source $::env(ACU_SDC)
set_propagated_clock [all_clocks]
set target_slew $::env(ACU_CLOCK_SLEW)
set slow_scene [sta::find_scene slow]
proc load_slew {buffer} {
  set worst 0.0
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach vertex [[get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] vertices] {
      foreach edge {rise fall} {
        set slew [sta::Vertex_slew_scenes_string $vertex $edge [list $::slow_scene] max 0 6]
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  return $worst
}
for {set pass 0} {$pass < 8} {incr pass} {
  estimate_parasitics -placement
  set changed 0
  foreach buffer $::tree_buffers {
    set index [lsearch $buffer_sizes [[$buffer getMaster] getName]]
    if {$index < [llength $buffer_sizes] - 1 && [load_slew $buffer] > $target_slew} {
      $buffer swapMaster [[ord::get_db] findMaster [lindex $buffer_sizes [incr index]]]
      incr changed
    }
  }
  utl::info FLW 954 "clock buffer sizing pass $pass: $changed buffers upsized"
  if {$changed == 0} {
    break
  }
}
# Balance by size
# Equal levels still differ in delay, 0.15 ns for a buffer with a few close
# pins against 0.34 ns for one with eight spread ones. Level by level from the
# trunk, each buffer is resized one step at a time towards the level's median
# arrival at the pins that it drives, so the errors of one level are taken
# out below it. Downsizing stops where the transition would pass the target.
detailed_placement
estimate_parasitics -placement
set balance_sizes $::env(ACU_BALANCE_BUFFERS)
set levels [dict create]
set frontier [lmap root $::acu_tree_roots {$block findNet $root}]
set level 0
set members [dict create]
foreach buffer $::tree_buffers {
  dict set members [$buffer getName] $buffer
}
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {$output eq "NULL"} {
        set output [$inst findITerm GCLK]
      }
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      if {[dict exists $members [$inst getName]]} {
        dict lappend levels $level $inst
      }
      lappend next [$output getNet]
    }
  }
  set frontier $next
  incr level
}

proc load_arrival {buffer} {
  set sum 0.0
  set count 0
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    incr count
  }
  expr {$sum / $count}
}
set tolerance 0.02
foreach level [lsort -integer [dict keys $levels]] {
  set buffers [dict get $levels $level]
  set arrivals [lsort -real [lmap buffer $buffers {load_arrival $buffer}]]
  set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  for {set pass 0} {$pass < 4} {incr pass} {
    set changed 0
    foreach buffer $buffers {
      set index [lsearch $balance_sizes [[$buffer getMaster] getName]]
      set error [expr {[load_arrival $buffer] - $target}]
      if {[load_slew $buffer] > $target_slew || $error > $tolerance} {
        if {$index < [llength $balance_sizes] - 1} {
          $buffer swapMaster [[ord::get_db] findMaster [lindex $balance_sizes [incr index]]]
          incr changed
        }
      } elseif {$error < -$tolerance && $index > 0 && [load_slew $buffer] < 0.6 * $target_slew} {
        $buffer swapMaster [[ord::get_db] findMaster [lindex $balance_sizes [incr index -1]]]
        incr changed
      }
    }
    if {$changed == 0} break
  }
  set spread [lmap buffer $buffers {load_arrival $buffer}]
  utl::info FLW 958 [format "level %d: %d buffers, arrival at their pins %.3f to %.3f ns, median %.3f ns before" \
    $level [llength $buffers] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $target]
}

# Transitions again
# Upsizing below a level adds load to the level above, so every buffer is
# checked once more against the transition target.
for {set pass 0} {$pass < 4} {incr pass} {
  set changed 0
  foreach buffer $::tree_buffers {
    set index [lsearch $balance_sizes [[$buffer getMaster] getName]]
    if {$index < [llength $balance_sizes] - 1 && [load_slew $buffer] > $target_slew} {
      $buffer swapMaster [[ord::get_db] findMaster [lindex $balance_sizes [incr index]]]
      incr changed
    }
  }
  utl::info FLW 959 "transition pass $pass: $changed buffers upsized"
  if {$changed == 0} break
}

set sizes [dict create]
foreach buffer $::tree_buffers {
  dict incr sizes [[$buffer getMaster] getName]
}
utl::info FLW 955 "clock buffers by size: $sizes"
detailed_placement
estimate_parasitics -placement

# Bank clock lead
# The lead is the registers' mean late arrival at the slow corner less the
# bank pin's. Each bank driver finds its tap, then takes the size from
# ACU_SRAM_DRIVERS whose lead lies nearest ACU_SRAM_CLOCK_LEAD, among the
# sizes that keep the banks' clock transition within the target.
proc register_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e9 && ![get_property [$pin instance] is_memory]} {
      lappend arrivals $arrival
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
set lead_target $::env(ACU_SRAM_CLOCK_LEAD)
proc bank_lead {driver} {
  set bank_pin [lindex [lmap iterm [[[$driver findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  expr {[register_mean] - [get_property [get_pins "[[$bank_pin getInst] getName]/[[$bank_pin getMTerm] getName]"] arrival_max_rise]}
}

# Bank driver steps
# The level that a driver joins sets its lead only to within the spread of
# that level's arrivals (0.49 to 0.67 ns in the final revision of run R9's
# tree). While one buffer delay more brings a driver's lead nearer the
# target, a buffer of its own is put in front of it, at most two.
foreach driver $::bank_drivers {
  for {set step_count 0} {$step_count < 2} {incr step_count} {
    set lead [bank_lead $driver]
    set input [$driver findITerm A]
    set point [drive_group clk [list [pin_point $input]] [pin_point $input]]
    set step [lindex $::tree_buffers end]
    set ::tree_buffers [lrange $::tree_buffers 0 end-1]
    estimate_parasitics -placement
    if {abs([bank_lead $driver] - $lead_target) < abs($lead - $lead_target)} continue

    # No nearer: the buffer is taken out again
    set net [[lindex $point 0] getNet]
    $input disconnect
    [$step findITerm A] disconnect
    [$step findITerm X] disconnect
    $input connect $net
    odb::dbInst_destroy $step
    odb::dbNet_destroy [$block findNet "clock_net_clk_$::tree_index(clk)"]
    estimate_parasitics -placement
    break
  }
  utl::info FLW 948 [format "%s: lead %.3f ns behind %d buffers of its own" [$driver getName] [bank_lead $driver] $step_count]
}

# Bank driver sizes
foreach driver $::bank_drivers {
  set bank_pin [lindex [lmap iterm [[[$driver findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set pin_name "[[$bank_pin getInst] getName]/[[$bank_pin getMTerm] getName]"
  set best ""
  set best_error 1e9
  foreach size $::env(ACU_SRAM_DRIVERS) {
    $driver swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set lead [expr {[register_mean] - [get_property [get_pins $pin_name] arrival_max_rise]}]
    utl::info FLW 949 [format "%s as %s: lead %.3f ns, transition %.3f ns" [$driver getName] $size $lead [load_slew $driver]]
    if {[load_slew $driver] > $target_slew} continue
    if {abs($lead - $lead_target) < $best_error} {
      set best_error [expr {abs($lead - $lead_target)}]
      set best $size
    }
  }
  if {$best eq ""} {
    set best [lindex $::env(ACU_SRAM_DRIVERS) end]
  }
  $driver swapMaster [[ord::get_db] findMaster $best]
  utl::info FLW 956 "[$driver getName] is $best"
}
detailed_placement
estimate_parasitics -placement

set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival < 1e9 && ![get_property [$pin instance] is_memory]} {
    lappend arrivals $arrival
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
foreach entry $::acu_sram_clock_pins {
  set arrival [get_property [get_pins [join $entry /]] arrival_max_rise]
  utl::info FLW 945 [format "%s at %.3f ns, %.3f ns ahead of the registers' mean" [join $entry /] $arrival [expr {$mean - $arrival}]]
}

source $::env(ACU_ROOT)/flow/scripts/post_cts.tcl

write_db $::env(RESULTS_DIR)/4_1_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
