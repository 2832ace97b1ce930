# SRAM clock pins off the tree
# The tree builder would put the banks on a macro tree of their own and delay
# it to the registers' insertion, which clocked them 0.55 ns late in trial B.
# The banks are clocked early instead (post_cts.tcl), so their clock pins are
# taken off the clock net here and joined again once the register tree exists.

set block [ord::get_db_block]
set ::acu_sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 940 "[$inst getName]/A_CLK is not connected"
  }
  set ::acu_sram_clock_net [$net getName]
  lappend ::acu_sram_clock_pins [list [$inst getName] A_CLK]
  $pin disconnect
}
utl::info FLW 941 "[llength $::acu_sram_clock_pins] SRAM clock pins taken off $::acu_sram_clock_net"

proc sink_centre {net driver} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}] $count]
}

# Centre of the registers behind a clock net, through one level of clock gates
proc register_centre {net} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm GCLK]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set centre [sink_centre [$output getNet] $output]
      if {$centre eq ""} continue
      lassign $centre gate_x gate_y gate_count
      set x [expr {$x + $gate_x * $gate_count}]
      set y [expr {$y + $gate_y * $gate_count}]
      incr count $gate_count
      continue
    }
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  return [list [expr {$x / $count}] [expr {$y / $count}] $count]
}

proc distance_to {inst point} {
  set box [$inst getBBox]
  expr {abs(([$box xMin] + [$box xMax]) / 2.0 - [lindex $point 0])
    + abs(([$box yMin] + [$box yMax]) / 2.0 - [lindex $point 1])}
}

proc place_centred {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Clock gates at their registers
# The placer pulls a gate towards its enable logic as much as towards its
# registers, so up to 73 gated clock pins hang on a long net. Each gate goes
# to the centre of the pins it drives, where its branch of the tree starts.
set microns [$block getDbUnitsPerMicron]
set gates {}
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_slgcp_1 sg13g2_lgcp_1}} continue
  set output [$inst findITerm GCLK]
  set centre [sink_centre [$output getNet] $output]
  if {$centre eq ""} continue
  lappend before [expr {[distance_to $inst $centre] / $microns}]
  lappend gates [list $inst $centre]
  place_centred $inst {*}[lrange $centre 0 1]
}
detailed_placement
set after [lmap entry $gates {expr {[distance_to [lindex $entry 0] [lindex $entry 1]] / $microns}}]
proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}
utl::info FLW 950 [format "%d clock gates, distance to their sinks' centre mean %.1f um, max %.1f um before, mean %.1f um, max %.1f um after" \
  [llength $gates] [mean $before] [tcl::mathfunc::max 0 {*}$before] [mean $after] [tcl::mathfunc::max 0 {*}$after]]

# Trunks
# Each clock port drives a line of buffers from its pin to the centre of the
# registers that it clocks, so the tree starts there with a sharp edge
# instead of at the north edge behind a long port wire. The line runs south
# first, then east or west, with a buffer every ACU_TRUNK_SPACING um.
set spacing [expr {$::env(ACU_TRUNK_SPACING) * $microns}]
set trunk_master [[ord::get_db] findMaster $::env(ACU_TRUNK_BUFFER)]
set ::acu_tree_roots {}
foreach port {clk hclk} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set centre [register_centre $net]
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
  lassign $centre centre_x centre_y

  # Points along the line, the first beside the pin
  set row_height [$trunk_master getHeight]
  set points [list [list $pin_x [expr {$pin_y - 2 * $row_height}]]]
  set length [expr {abs($pin_y - $centre_y) + abs($pin_x - $centre_x)}]
  set count [expr {int(ceil($length / $spacing))}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / $count}]
    set drop [expr {abs($pin_y - $centre_y)}]
    if {$along <= $drop} {
      lappend points [list $pin_x [expr {$pin_y - $along}]]
    } else {
      set side [expr {$centre_x >= $pin_x ? 1 : -1}]
      lappend points [list [expr {$pin_x + $side * ($along - $drop)}] $centre_y]
    }
  }

  # Buffers along it; the last one drives what the port drove
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set input_net $net
  set index 0
  foreach point $points {
    # Instance and net names differ, or the written netlist declares one
    # name twice
    set buffer [odb::dbInst_create $block $trunk_master "clock_trunk_${port}_$index"]
    set output_net [odb::dbNet_create $block "clock_trunk_net_${port}_$index"]
    $output_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $output_net
    place_centred $buffer {*}$point
    set input_net $output_net
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  lappend ::acu_tree_roots [$input_net getName]
  utl::info FLW 951 [format "%s trunk: %d buffers %s over %.0f um to the centre of %d registers at (%.0f, %.0f) um, %d loads" \
    $port [llength $points] $::env(ACU_TRUNK_BUFFER) [expr {$length / $microns}] [lindex $centre 2] \
    [expr {$centre_x / $microns}] [expr {$centre_y / $microns}] [llength $loads]]
}
global_connect
detailed_placement
