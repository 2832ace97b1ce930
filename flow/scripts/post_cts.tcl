# Timing repair after the clock tree
# Port budgets count from the mean clock arrival at the registers, so the SDC
# is read again once the tree exists and before any repair.
set ::clock_tree_built 1
source $::env(ACU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock branches
# Each channel's two banks, and the context bank, get one buffer of their own
# on the register tree, at the tap whose arrival lies ACU_SRAM_CLOCK_OFFSET
# ahead of the registers' mean. The offset pays the banks' input hold (up to
# 0.94 ns at the slow corner) out of the entry cycle's setup slack.
set block [ord::get_db_block]
set offset $::env(ACU_SRAM_CLOCK_OFFSET)
set buffer_delay 0.10
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]

set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival < 1e9} {
    lappend arrivals $arrival
  }
}
if {[llength $arrivals] == 0} {
  utl::error FLW 942 "no register of clk has a clock arrival"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set want [expr {$mean - $offset - $buffer_delay}]

# Taps are the outputs of the tree's buffers, ahead of any clock gate
set taps {}
set frontier [list [$block findNet $::acu_sram_clock_net]]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm X]
      set output_net [$output getNet]
      if {$output_net eq "NULL"} {
        continue
      }
      set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
      lappend taps [list $output_net $arrival {*}[$inst getLocation]]
      lappend next $output_net
    }
  }
  set frontier $next
}
utl::info FLW 943 "clk registers' mean arrival [format %.3f $mean] ns, [llength $taps] tree taps"

# Banks by channel, in the floorplan's pairs
set slot_banks {}
set context_bank {}
foreach entry $::acu_sram_clock_pins {
  set inst [$block findInst [lindex $entry 0]]
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    lappend context_bank $inst
  } else {
    lappend slot_banks $inst
  }
}
set slot_banks [lmap name [lsort -dictionary [lmap bank $slot_banks {$bank getName}]] {$block findInst $name}]
set groups {}
for {set index 0} {$index < [llength $slot_banks]} {incr index 2} {
  lappend groups [lrange $slot_banks $index [expr {$index + 1}]]
}
lappend groups $context_bank

proc nearest_tap {taps want x y} {
  set best ""
  set best_cost 1e18
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {abs($arrival - $want) <= 0.03} {
      set cost $distance
    } else {
      set cost [expr {1e12 + abs($arrival - $want) * 1e9 + $distance}]
    }
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  return $best
}

# One buffer per group, at the banks' clock pins
set branches {}
set branch 0
foreach group $groups {
  set pin_x 0
  set pin_y 0
  foreach bank $group {
    set box [[$bank findITerm A_CLK] getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set pin_x [expr {$pin_x / [llength $group]}]
  set pin_y [expr {$pin_y / [llength $group]}]

  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$branch"]
  set branch_net [odb::dbNet_create $block "sram_clock_$branch"]
  $branch_net setSigType CLOCK
  [$buffer findITerm X] connect $branch_net
  foreach bank $group {
    [$bank findITerm A_CLK] connect $branch_net
  }
  set box [[lindex $group 0] getBBox]
  if {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
    set buffer_y [expr {$pin_y + [$buffer_master getHeight]}]
  } else {
    set buffer_y [expr {$pin_y - 2 * [$buffer_master getHeight]}]
  }
  $buffer setLocation [expr {int($pin_x)}] [expr {int($buffer_y)}]
  $buffer setPlacementStatus PLACED
  lappend branches [list $buffer $group $want]
  incr branch
}
global_connect
detailed_placement

# Taps by arrival, corrected by the delay that each branch shows
# The wire from a distant tap adds to the buffer's own delay, so each branch
# is measured and moved to another tap until it lands within 50 ps. Taps lie
# at discrete arrivals, so the branch keeps the best tap that it has tried.
set best_taps [dict create]
for {set round 0} {$round < 6} {incr round} {
  set settled 1
  set next_branches {}
  foreach branch $branches {
    lassign $branch buffer group branch_want
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      set arrival [get_property [get_pins [[lindex $group 0] getName]/A_CLK] arrival_max_rise]
      set error [expr {$mean - $arrival - $offset}]
      set name [$buffer getName]
      if {![dict exists $best_taps $name] || abs($error) < abs([lindex [dict get $best_taps $name] 0])} {
        dict set best_taps $name [list $error [$input getNet]]
      }
      if {abs($error) <= 0.05} {
        lappend next_branches $branch
        continue
      }
      set branch_want [expr {$branch_want + $error}]
      $input disconnect
    }
    set settled 0
    lassign [$buffer getLocation] x y
    set tap [nearest_tap $taps $branch_want $x $y]
    $input connect [lindex $tap 0]
    lappend next_branches [list $buffer $group $branch_want]
  }
  set branches $next_branches
  estimate_parasitics -placement
  if {$settled} {
    break
  }
}

# Each branch ends on its best tap
foreach branch $branches {
  set buffer [lindex $branch 0]
  set input [$buffer findITerm A]
  set name [$buffer getName]
  if {[dict exists $best_taps $name]} {
    set best_net [lindex [dict get $best_taps $name] 1]
    if {[$input getNet] ne $best_net} {
      $input disconnect
      $input connect $best_net
    }
  }
  utl::info FLW 944 "$name drives [llength [lindex $branch 1]] banks from [[$input getNet] getName]"
}
estimate_parasitics -placement

# Offsets reached
foreach entry $::acu_sram_clock_pins {
  set arrival [get_property [get_pins [lindex $entry 0]/A_CLK] arrival_max_rise]
  utl::info FLW 945 "[lindex $entry 0]/A_CLK at [format %.3f $arrival] ns,\
    [format %.3f [expr {$mean - $arrival}]] ns ahead of the registers"
}

# Budgets again, now that every sink is on the tree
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
