# Power of the clock network, by group of cells
# With ACU_POWER_TABLE the figures are sign-off's own per-instance power of the
# workload run. Without it they are estimated here at the typical corner from
# placement parasitics, with the workload's activity of an earlier sign-off
# run (ACU_ACTIVITY), for judging a tree before routing.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set report [open $::env(ACU_POWER_REPORT) w]
proc line {text} {
  puts $text
  puts $::report $text
}
proc fail {text} {
  line "FAIL $text"
  close $::report
  exit 1
}

set database $::env(ACU_POWER_ODB)
if {![file exists $database]} {
  fail "no database at $database"
}
read_db $database
set block [ord::get_db_block]

# Kinds of master
set clock_gates {sg13g2_slgcp_1 sg13g2_lgcp_1}
set kinds [dict create]
proc kind {master} {
  set name [$master getName]
  if {[dict exists $::kinds $name]} {
    return [dict get $::kinds $name]
  }
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$name in $::clock_gates} {
    set kind gate
  } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
    set kind tree
  } else {
    set kind other
  }
  dict set ::kinds $name $kind
  return $kind
}

# Clock network
# Walked from each clock port through buffers, inverters and clock gates.
# Every buffer or inverter on it counts to the tree, dummy loads included,
# and each remembers the pin whose activity its clock has (port or gate output).
set network [dict create]
set sources [dict create]
foreach port {clk hclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on clock port $port"
  }
  set queue [list [list [$bterm getNet] $port]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net source
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      set kind [kind [$inst getMaster]]
      if {$kind ni {tree gate}} continue
      if {[dict exists $network $name]} continue
      dict set network $name $kind
      dict set sources $name $source
      set next_source $source
      if {$kind eq "gate"} {
        set next_source "$name/GCLK"
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        lappend queue [list [$output getNet] $next_source]
      }
    }
  }
}

set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [string map {\\ {}} [get_full_name $cell]] 1
}

proc group_of {inst} {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {[dict exists $::network $name]} {
    return [expr {[dict get $::network $name] eq "gate" ? "clock gates" : "clock tree"}]
  }
  if {[dict exists $::registers $plain] && [kind [$inst getMaster]] eq "other"} {
    return "registers"
  }
  switch [kind [$inst getMaster]] {
    macro { return "SRAM macros" }
    gate { return "clock gates" }
    default { return "other logic" }
  }
}

# Per-instance power
set names [dict create]
foreach inst [$block getInsts] {
  dict set names [string map {\\ {}} [$inst getName]] $inst
}
set power [dict create]
if {[info exists ::env(ACU_POWER_TABLE)] && $::env(ACU_POWER_TABLE) ne ""} {
  set table $::env(ACU_POWER_TABLE)
  if {![file exists $table]} {
    fail "no power table at $table"
  }
  set input [open $table]
  set header [gets $input]
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "unexpected header in $table: $header"
  }
  set row 1
  while {[gets $input text] >= 0} {
    incr row
    set fields [split $text \t]
    if {[llength $fields] != 6} {
      fail "$table line $row: [llength $fields] fields"
    }
    lassign $fields name cell internal switching leakage total
    if {![dict exists $names $name]} {
      fail "$table line $row: instance $name is not in the database"
    }
    dict set power $name [list $internal $switching $leakage $total]
  }
  close $input
  set basis "sign-off's per-instance power table [file tail [file dirname $table]]/[file tail $table]"
} else {
  if {![info exists ::env(ACU_ACTIVITY)] || ![file exists $::env(ACU_ACTIVITY)]} {
    fail "an estimate needs the workload's activity (ACU_ACTIVITY)"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  namespace eval ::so {}
  source $::env(ACU_ACTIVITY)

  # Tree cells take their source's activity, since their names are new
  dict for {name source} $sources {
    if {[dict get $network $name] ne "tree"} continue
    set key [string map {\\ {} / .} $source]
    if {![info exists ::so::activity($key)]} {
      fail "no activity for clock source $source"
    }
    foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
      if {[get_property $pin direction] in {input output}} {
        sta::set_power_pin_activity $pin {*}$::so::activity($key)
      }
    }
  }
  set scene [sta::cmd_scene]
  foreach inst [sta::network_leaf_instances] {
    dict set power [string map {\\ {}} [get_full_name $inst]] [sta::instance_power $inst $scene]
  }
  set basis "estimate at the $::env(CORNERS) corner, placement parasitics, activity of [file tail $::env(ACU_ACTIVITY)]"
}

# Sums by group, and the tree by master
set order {"SRAM macros" "clock tree" "clock gates" "registers" "other logic"}
set sums [dict create]
set masters [dict create]
foreach group $order {
  dict set sums $group {0 0.0 0.0 0.0 0.0}
}
dict for {name inst} $names {
  if {![dict exists $power $name]} {
    if {[[$inst getMaster] isFiller] || [[$inst getMaster] getType] in {CORE_WELLTAP CORE_ANTENNACELL ENDCAP_PRE}} continue
    if {[get_lib_cells -quiet */[[$inst getMaster] getName]] eq ""} continue
    fail "no power for instance $name"
  }
  set group [group_of $inst]
  lassign [dict get $sums $group] count internal switching leakage total
  lassign [dict get $power $name] cell_internal cell_switching cell_leakage cell_total
  dict set sums $group [list [incr count] [expr {$internal + $cell_internal}] \
    [expr {$switching + $cell_switching}] [expr {$leakage + $cell_leakage}] [expr {$total + $cell_total}]]
  if {$group eq "clock tree"} {
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $master]} {
      dict set masters $master {0 0.0}
    }
    lassign [dict get $masters $master] count total
    dict set masters $master [list [incr count] [expr {$total + $cell_total}]]
  }
}

line "Power by group of [file tail $database], $basis"
line ""
line [format "%-14s %7s %10s %10s %10s %10s" group cells "internal" "switching" "leakage" "total mW"]
set all 0.0
foreach group $order {
  lassign [dict get $sums $group] count internal switching leakage total
  line [format "%-14s %7d %10.3f %10.3f %10.4f %10.3f" $group $count \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
  set all [expr {$all + $total}]
}
line [format "%-14s %7s %10s %10s %10s %10.3f" total "" "" "" "" [expr {$all * 1e3}]]
line ""
line "Clock tree cells by master"
foreach master [lsort -dictionary [dict keys $masters]] {
  lassign [dict get $masters $master] count total
  line [format "  %-16s %6d %10.3f mW" $master $count [expr {$total * 1e3}]]
}

set tree_mw [expr {[lindex [dict get $sums "clock tree"] 4] * 1e3}]
line ""
if {[info exists ::env(ACU_CLOCK_POWER_LIMIT)] && $::env(ACU_CLOCK_POWER_LIMIT) ne ""} {
  set limit $::env(ACU_CLOCK_POWER_LIMIT)
  if {$tree_mw > $limit} {
    fail [format "clock tree power %.3f mW is over the limit of %.3f mW" $tree_mw $limit]
  }
  line [format "PASS clock tree power %.3f mW, limit %.3f mW" $tree_mw $limit]
} else {
  line [format "clock tree power %.3f mW" $tree_mw]
}
close $report
