# Floorplan and scan check of a placed database; any miss fails the run

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] sync_stages.tcl]

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ACU_CHECK_ODB)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set revision $::env(ACU_REVISION)

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max(0, min($ax1, $bx1) - max($ax0, $bx0)) * double(max(0, min($ay1, $by1) - max($ay0, $by0)))}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Outline
set ratio [expr {double([$die dy]) / [$die dx]}]
puts [format "Outline: die %.2f x %.2f um (%.3f tall), core %.2f x %.2f um" \
  [um [$die dx]] [um [$die dy]] $ratio [um [$core dx]] [um [$core dy]]]
if {abs($ratio - 1.3) > 0.01} {
  fail "outline is [format %.3f $ratio] times as tall as wide, not 1.3"
}

# Utilization
# Flow buffers and delay cells are left out, since the plan's figure is taken
# before timing repair.
set cell_area 0.0
set repair_area 0.0
set spare_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
    set repair_area [expr {$repair_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "Utilization: %.2f%% (%.0f um2 of cells over %.0f um2), %.2f%% with %.0f um2 of flow buffers" \
  $utilization $cell_area $free_area [expr {100.0 * ($cell_area + $repair_area) / $free_area}] $repair_area]
puts [format "Utilization with spares: %.2f%% (%.0f um2 of spare cells)" \
  [expr {100.0 * ($cell_area + $spare_area) / $free_area}] $spare_area]
if {$revision eq "base" && abs($utilization - 49.0) > 1.0} {
  fail "base utilization [format %.2f $utilization]% is not within 1 point of 49%"
}

# Memory column
set grid [[ord::get_db_tech] getManufacturingGrid]
set slot_banks {}
set context_bank ""
foreach inst $macros {
  set name [[$inst getMaster] getName]
  if {$name eq "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
    lappend slot_banks $inst
  } elseif {$name eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    set context_bank $inst
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus]"
  }
}
if {[llength $slot_banks] != $::env(REGION_SLOTS) || $context_bank eq ""} {
  fail "[llength $slot_banks] slot banks and [expr {$context_bank ne ""}] context bank found"
}

# Banks by column, south to north; the column is the set flush with the core's east edge
set column {}
set others {}
foreach bank $slot_banks {
  set box [$bank getBBox]
  set entry [list [$box yMin] $bank]
  if {[$box xMax] == [$core xMax]} { lappend column $entry } else { lappend others $entry }
}
set column [lmap entry [lsort -integer -index 0 $column] {lindex $entry 1}]
set others [lmap entry [lsort -integer -index 0 $others] {lindex $entry 1}]
if {[llength $column] < 10} {
  fail "only [llength $column] slot banks stand against the east edge"
}
set channels {}
foreach group [list $column $others] {
  if {[llength $group] % 2} {
    fail "an odd number of slot banks in one stack"
    continue
  }
  foreach {lower upper} $group {
    set low [$lower getBBox]
    set high [$upper getBBox]
    if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0"} {
      fail "pair [$lower getName] ([$lower getOrient]) and [$upper getName] ([$upper getOrient]) do not face each other"
    }
    if {[$low xMin] != [$high xMin]} {
      fail "pair [$lower getName] and [$upper getName] are not aligned"
    }
    set channel_width [um [expr {[$high yMin] - [$low yMax]}]]
    set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
    set planned [expr {$::env(ACU_CHANNEL_ROWS) * $row_height + 1.2}]
    if {abs($channel_width - $planned) > 0.01} {
      fail "channel of [$lower getName] is [format %.2f $channel_width] um wide, not [format %.2f $planned] um"
    }
    lappend channels [list [$low xMin] [$low yMax] [$low xMax] [$high yMin] $lower $upper]
  }
  for {set index 2} {$index < [llength $group]} {incr index 2} {
    set below [[lindex $group [expr {$index - 1}]] getBBox]
    set above [[lindex $group $index] getBBox]
    set gap [um [expr {[$above yMin] - [$below yMax]}]]
    if {$gap < 1 || $gap > 10} {
      fail "pairs stand [format %.2f $gap] um apart"
    }
  }
}
if {[llength $others] > 0} {
  puts "Column: [llength $column] banks in the column, [llength $others] beside the context bank"
}
set column_box [[lindex $column 0] getBBox]
set column_top [[lindex $column end] getBBox]
puts [format "Column: %.2f um tall in a %.2f um core, %.2f um from the south and %.2f um from the north edge" \
  [um [expr {[$column_top yMax] - [$column_box yMin]}]] [um [$core dy]] \
  [um [expr {[$column_box yMin] - [$core yMin]}]] [um [expr {[$core yMax] - [$column_top yMax]}]]]
if {$context_bank ne ""} {
  set box [$context_bank getBBox]
  if {[$context_bank getOrient] ne "MX" || [$box yMin] != [$core yMin] || [$box xMax] > [$column_box xMin]} {
    fail "context bank is not mirrored at the south edge west of the column"
  }
}

# Keep-outs
set soft {}
set hard {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [box_list [$blockage getBBox]]
  } else {
    lappend hard [box_list [$blockage getBBox]]
  }
}
foreach bank $macros {
  set box [$bank getBBox]
  set face [list [expr {[$box xMin] - 1}] [$box yMin] [$box xMin] [$box yMax]]
  set covered 0.0
  foreach blockage $hard { set covered [expr {$covered + [overlap $face $blockage]}] }
  if {$covered < 0.99 * [$box getDY]} {
    fail "west face of [$bank getName] has no keep-out"
  }
}

# Channels
# A cell belongs in a channel when a net joins it to one of the pair's banks,
# or to a cell that is joined to them (the word clock gate, buffers of the
# data registers).
puts "Channel  soft   cells  area_um2  of_which_unrelated_um2  spare_cells"
set number 0
foreach channel $channels {
  lassign $channel x0 y0 x1 y1 lower upper
  set rect [list $x0 $y0 $x1 $y1]
  set covered 0.0
  foreach blockage $soft { set covered [expr {$covered + [overlap $rect $blockage]}] }
  set blocked [expr {$covered >= 0.95 * ($x1 - $x0) * double($y1 - $y0)}]
  if {!$blocked} {
    fail "channel $number has no soft blockage"
  }
  set inside {}
  set spares_inside 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      if {[string match spare_* [$inst getName]]} {
        incr spares_inside
      } else {
        lappend inside $inst
      }
    }
  }
  set joined [dict create $lower 1 $upper 1]
  foreach step {1 2} {
    set reached {}
    foreach inst $inside {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
          if {[dict exists $joined [$other getInst]]} { dict set reached $inst 1 }
        }
      }
    }
    set joined [dict merge $joined $reached]
  }
  set count [llength $inside]
  set area 0.0
  set unrelated 0.0
  foreach inst $inside {
    set master [$inst getMaster]
    set cell [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set area [expr {$area + $cell}]
    if {![dict exists $joined $inst]} { set unrelated [expr {$unrelated + $cell}] }
  }
  puts [format "%-8d %-6s %-6d %-9.0f %-23.0f %d" $number [expr {$blocked ? "yes" : "no"}] $count $area $unrelated $spares_inside]
  if {$unrelated > 0.05 * $area} {
    fail "channel $number holds [format %.0f $unrelated] um2 of unrelated cells"
  }
  incr number
}

# Pins
set west_order {}
set order_file [open $::env(ACU_WEST_PIN_ORDER)]
foreach line [split [read $order_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} { lappend west_order $line }
}
close $order_file
set west {}
set north 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    fail "pin $name is not placed once"
    continue
  }
  set boxes [[lindex $pins 0] getBoxes]
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    lappend west [list [$box yMin] $name]
    if {$layer ne "Metal3"} { fail "west pin $name is on $layer" }
  } elseif {[$box yMax] == [$die yMax]} {
    incr north
    if {$layer ne "Metal2"} { fail "north pin $name is on $layer" }
  } else {
    fail "pin $name is on neither the west nor the north edge"
  }
}
set west [lmap entry [lsort -integer -decreasing -index 0 $west] {lindex $entry 1}]
puts "Pins: [llength $west] west, $north north"
if {$west ne $west_order} {
  set index 0
  while {[lindex $west $index] eq [lindex $west_order $index]} { incr index }
  fail "west pins differ from the committed order at position $index:\
    [lindex $west $index] where [lindex $west_order $index] belongs"
}

# Scan chains
proc through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} continue
    if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[through_buffers [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] { lappend loads $bterm }
  return $loads
}

set domain {}
foreach clock {clk hclk} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set domain [sta::sta_to_db_inst $cell] $clock
  }
}
lassign [sync_registers $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME)] first_stages later_stages
set chained {}
set chain_count $::env(ACU_SCAN_CHAINS)
for {set index 0} {$index < $chain_count} {incr index} {
  set expected [expr {$index == $chain_count - 1 ? "hclk" : "clk"}]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL" && !$ended} {
    set next ""
    foreach load [through_buffers $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$index\]"} { set ended 1 }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        set next [$load getInst]
      }
    }
    if {$ended || $next eq ""} break
    if {[dict exists $chained $next]} {
      fail "chain $index runs into [$next getName] twice"
      break
    }
    dict set chained $next $index
    incr length
    if {[dict exists $domain $next] && [dict get $domain $next] ne $expected} {
      fail "chain $index ($expected) holds [$next getName] of [dict get $domain $next]"
    }
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  if {!$ended} {
    fail "chain $index does not reach scan_out\[$index\]"
  }
  if {$last ne "" && $last in $first_stages} {
    fail "chain $index ends on synchronizer stage [$last getName]"
  }
  puts "Scan chain $index ($expected): $length registers"
}
set scan_registers 0
set spare_registers 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_registers
      if {[dict exists $chained $inst]} {
        fail "spare register [$inst getName] is in chain [dict get $chained $inst]"
      }
      continue
    }
    incr scan_registers
    if {![dict exists $chained $inst]} {
      fail "scan register [$inst getName] is in no chain"
      break
    }
  }
}
puts "Scan: [dict size $chained] of $scan_registers scan registers in $chain_count chains, $spare_registers spare registers in none"

# Spare clusters
# Each cluster holds every listed kind, fixed and dont_touch, with its
# inputs on its own tie cells and its outputs open, except the
# ACU_SPARE_USED spares that an ECO took. Every other cell must reach a
# cluster of each kind within ACU_SPARE_REACH along a path that crosses no
# bank.
source [file join [file dirname [info script]] spare_reach.tcl]
set ::banks [lmap inst $macros {box_list [$inst getBBox]}]
set spare_kinds $::env(ACU_SPARE_KINDS)
set cluster_kinds {}
set cluster_boxes {}
set used_spares {}
set spare_count 0
set cells {}
set over_banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set box [$inst getBBox]
  if {![regexp {^spare_([^_]+)_} [$inst getName] -> cluster]} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Global placement can leave a cell over a bank until legalization moves
    # it off, so such a cell has no place to judge here
    set over 0
    foreach bank $::banks {
      lassign $bank bx0 by0 bx1 by1
      if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
        set over 1
      }
    }
    if {$over} {
      lappend over_banks [$inst getName]
      continue
    }
    lappend cells [list [$inst getName] $x $y]
    continue
  }
  incr spare_count
  set kind [regsub {^sg13g2_} [$master getName] {}]
  dict set cluster_kinds $cluster $kind 1
  if {[dict exists $cluster_boxes $cluster]} {
    lassign [dict get $cluster_boxes $cluster] x0 y0 x1 y1
    dict set cluster_boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set cluster_boxes $cluster [box_list $box]
  }
  # A spare whose output drives a net was taken by an ECO
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match tie* $kind]
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  if {$used} {
    lappend used_spares [$inst getName]
    continue
  }
  if {![$inst isFixed] || ![$inst isDoNotTouch]} {
    fail "spare [$inst getName] is [$inst getPlacementStatus] and dont_touch [$inst isDoNotTouch]"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    set tie ""
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set tie [regsub {^sg13g2_} [[[$other getInst] getMaster] getName] {}]
        }
      }
    }
    set wanted [expr {$pin eq "RESET_B" ? "tiehi" : "tielo"}]
    if {$tie ne $wanted} {
      fail "spare [$inst getName]/$pin is not tied by a $wanted"
    }
  }
}
dict for {cluster kinds} $cluster_kinds {
  foreach kind $spare_kinds {
    if {![dict exists $kinds $kind]} {
      fail "spare cluster $cluster has no $kind"
    }
  }
}
puts "Spares: [dict size $cluster_kinds] clusters, $spare_count cells, [llength $used_spares] used by an ECO\
  [lsort $used_spares]"
puts "Cells over a bank before legalization, not judged for spare reach: [llength $over_banks] [lsort $over_banks]"
if {[llength $used_spares] != $::env(ACU_SPARE_USED)} {
  fail "[llength $used_spares] spares are used, $::env(ACU_SPARE_USED) expected"
}
if {[dict size $cluster_kinds] == 0} {
  fail "no spare clusters"
}

set centres {}
dict for {cluster box} $cluster_boxes {
  lassign $box x0 y0 x1 y1
  lappend centres [list $cluster [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set reach_limit [expr {$::env(ACU_SPARE_REACH) * $dbu}]
set worst {}
set report [open $::env(ACU_SPARE_REPORT) w]
puts $report "# cell x_um y_um then, for each kind ($spare_kinds), the distance in um to the nearest reachable cluster and its name"
foreach cell $cells {
  lassign $cell name x y
  set ranked [lsort -integer -index 0 [lmap centre $centres {
    lassign $centre cluster cx cy
    list [expr {abs($x - $cx) + abs($y - $cy)}] $cluster $cx $cy
  }]]
  set found {}
  foreach entry $ranked {
    lassign $entry distance cluster cx cy
    if {[reach $x $y $cx $cy] eq ""} continue
    foreach kind $spare_kinds {
      if {![dict exists $found $kind] && [dict exists $cluster_kinds $cluster $kind]} {
        dict set found $kind [list $distance $cluster]
      }
    }
    if {[dict size $found] == [llength $spare_kinds]} break
  }
  set line [format "%s %.2f %.2f" $name [um $x] [um $y]]
  foreach kind $spare_kinds {
    if {![dict exists $found $kind]} {
      fail "$name reaches no $kind spare"
      append line " - -"
      continue
    }
    lassign [dict get $found $kind] distance cluster
    append line [format " %.1f %s" [um $distance] $cluster]
    if {![dict exists $worst $kind] || $distance > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $distance $name $cluster]
    }
  }
  puts $report $line
}
close $report
puts "Spare kind  farthest_cell_um  cell  cluster"
foreach kind $spare_kinds {
  if {![dict exists $worst $kind]} continue
  lassign [dict get $worst $kind] distance name cluster
  puts [format "%-10s  %-16.1f  %s  %s" $kind [um $distance] $name $cluster]
  if {$distance > $reach_limit} {
    fail "$name is [format %.1f [um $distance]] um from the nearest $kind spare, over $::env(ACU_SPARE_REACH) um"
  }
}

# Routing layers
if {$::env(MIN_ROUTING_LAYER) ni {Metal1 Metal2} || $::env(MAX_ROUTING_LAYER) ne "Metal5"} {
  fail "signal routing is set to $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}

# Supply layers and the banks' supply pins
set ::supply_shapes 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no $name net"
    continue
  }
  set layers {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        if {[[$via getBottomLayer] getName] eq "Metal4"} {
          lappend vias [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        }
      } else {
        dict incr layers [[$sbox getTechLayer] getName]
      }
    }
  }
  foreach layer [dict keys $layers] {
    if {$layer ni {Metal1 Metal5 TopMetal1}} {
      fail "$name has stripes on $layer"
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          fail "$name pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }

  # Every Metal4 shape of every supply pin of every bank carries a via to Metal5
  foreach bank $macros {
    set box [$bank getBBox]
    set mirrored [expr {[$bank getOrient] eq "MX"}]
    foreach iterm [$bank getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] ne $net} continue
      set unreached 0
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set sx0 [expr {[$box xMin] + [$shape xMin]}]
          set sx1 [expr {[$box xMin] + [$shape xMax]}]
          set sy0 [expr {$mirrored ? [$box yMax] - [$shape yMax] : [$box yMin] + [$shape yMin]}]
          set sy1 [expr {$mirrored ? [$box yMax] - [$shape yMin] : [$box yMin] + [$shape yMax]}]
          set reached 0
          foreach {vx vy} $vias {
            if {$vx >= $sx0 && $vx <= $sx1 && $vy >= $sy0 && $vy <= $sy1} { set reached 1; break }
          }
          if {!$reached} { incr unreached }
        }
      }
      incr ::supply_shapes
      if {$unreached} {
        fail "[$bank getName]/[[$iterm getMTerm] getName]: $unreached Metal4 shapes without a via to Metal5"
      }
    }
  }
}
puts "Supply: $::supply_shapes bank supply pins checked for vias to Metal5"
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {[[$inst getMaster] isBlock]} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$unconnected} {
  fail "$unconnected supply pins are unconnected"
}

if {$failures} {
  puts "Floorplan check: $failures failures"
  exit 1
}
puts "Floorplan check: passed"
