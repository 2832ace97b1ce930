# Outline, rows, pins, macros and power grid of the two revisions must match

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc box_text {box} {
  return "([um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]])"
}

proc shape_text {box} {
  if {[$box isVia]} {
    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
    return "via [$via getName] [box_text $box]"
  }
  return "[[$box getTechLayer] getName] [box_text $box]"
}

# Records by category and name. Grid shapes are counted rather than keyed,
# because equal shapes can repeat on one net.
proc records {path} {
  if {![file exists $path]} {
    error "no database at $path"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  set ::dbu [$block getDbUnitsPerMicron]
  set found [dict create]
  set tally [dict create]
  set grid [dict create]

  # Outline and rows
  dict set found outline "database units" $::dbu
  dict set found outline die [box_text [$block getDieArea]]
  dict set found outline core [box_text [$block getCoreArea]]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set found row [$row getName] "[[$row getSite] getName] ([um $x] [um $y]) [$row getOrient]\
      [$row getDirection] [$row getSiteCount] x [um [$row getSpacing]]"
  }

  # Block pins
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes "[$bpin getPlacementStatus] [shape_text $box]"
      }
    }
    dict set found pin [$bterm getName] "[$bterm getIoType] [$bterm getSigType], [join [lsort $shapes] ", "]"
    if {[$bterm getSigType] in {POWER GROUND}} {
      dict incr tally "supply pins"
      dict incr tally "supply pin shapes" [llength $shapes]
    }
  }

  # Macros and their supply pins
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lassign [$inst getOrigin] x y
    dict set found macro [$inst getName] "[$master getName] ([um $x] [um $y]) [$inst getOrient]"
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      dict set found "macro supply pin" [$inst getName]/[[$iterm getMTerm] getName] \
        [expr {$net eq "NULL" ? "unconnected" : [$net getName]}]
    }
  }

  # Supply nets and their special wires
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    dict set found "supply net" [$net getName] \
      "[$net getSigType] special [$net isSpecial] pins [lsort [lmap bterm [$net getBTerms] {$bterm getName}]]"
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        dict incr grid "[$net getName] [$box getWireShapeType] [shape_text $box]"
        dict incr tally "grid shapes"
      }
    }
  }

  dict set found grid $grid
  dict set found tally $tally
  odb::dbDatabase_destroy $database
  return $found
}

set base_path $::env(ACU_BASE_ODB)
set final_path $::env(ACU_FINAL_ODB)
puts "Base:  $base_path"
puts "Final: $final_path"
set base [records $base_path]
set final [records $final_path]

# Differences
set categories {outline row pin macro "macro supply pin" "supply net" grid}
set differences 0
foreach category $categories {
  set left [expr {[dict exists $base $category] ? [dict get $base $category] : {}}]
  set right [expr {[dict exists $final $category] ? [dict get $final $category] : {}}]
  if {![dict size $left] && ![dict size $right]} {
    puts "DIFF $category: none in either database"
    incr differences
    continue
  }
  foreach key [lsort -unique [concat [dict keys $left] [dict keys $right]]] {
    set in_base [dict exists $left $key]
    set in_final [dict exists $right $key]
    if {$category eq "grid"} {
      set count_base [expr {$in_base ? [dict get $left $key] : 0}]
      set count_final [expr {$in_final ? [dict get $right $key] : 0}]
      if {$count_base != $count_final} {
        puts "DIFF grid $key: $count_base in base, $count_final in final"
        incr differences
      }
    } elseif {!$in_final} {
      puts "DIFF $category $key: only in base ([dict get $left $key])"
      incr differences
    } elseif {!$in_base} {
      puts "DIFF $category $key: only in final ([dict get $right $key])"
      incr differences
    } elseif {[dict get $left $key] ne [dict get $right $key]} {
      puts "DIFF $category $key: base [dict get $left $key], final [dict get $right $key]"
      incr differences
    }
  }
}

# Summary
proc count {records category} {
  return [expr {[dict exists $records $category] ? [dict size [dict get $records $category]] : 0}]
}
proc tally {records name} {
  return [expr {[dict exists $records tally $name] ? [dict get $records tally $name] : 0}]
}
puts "Compared: die and core, [count $base row] rows, [count $base pin] block pins\
  ([tally $base {supply pins}] supply pins with [tally $base {supply pin shapes}] shapes), [count $base macro] macros\
  with [count $base {macro supply pin}] supply pins, [count $base {supply net}] supply nets\
  with [tally $base {grid shapes}] grid shapes ([count $base grid] distinct)"
if {$differences} {
  puts "Revision compare: $differences [expr {$differences == 1 ? "difference" : "differences"}]"
  exit 1
}
puts "Revision compare: identical"
