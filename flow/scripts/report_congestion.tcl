# Global-route congestion of a placed database, by region
# A trial global route (no repair) shows the overflow at the six channel
# mouths, the 60 um of logic west of each channel, against the whole block.

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ACU_REPORT_ODB)] 2_floorplan.sdc
set rpt $::env(REPORTS_DIR)/congestion_gpl.rpt
global_route -allow_congestion -verbose -congestion_report_file $rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Channels: the gaps between the facing banks of the column
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
    lappend banks [list [[$inst getBBox] yMin] $inst]
  }
}
set mouths {}
foreach {lower upper} [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}] {
  set low [$lower getBBox]
  set high [$upper getBBox]
  lappend mouths [list [expr {[$low xMin] - 60 * $dbu}] [expr {[$low yMax] - 10 * $dbu}] \
    [expr {[$low xMin] + 20 * $dbu}] [expr {[$high yMin] + 10 * $dbu}]]
}

# Overflow markers of the report
set file [open $rpt]
set text [read $file]
close $file
set total 0
set over_column 0
set column_left [expr {[[[lindex $banks 0 1] getBBox] xMin]}]
set in_mouth [lrepeat [llength $mouths] 0]
foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
  incr total
  set cx [expr {($x0 + $x1) / 2.0 * $dbu}]
  set cy [expr {($y0 + $y1) / 2.0 * $dbu}]
  if {$cx >= $column_left} { incr over_column }
  set index 0
  foreach mouth $mouths {
    lassign $mouth mx0 my0 mx1 my1
    if {$cx >= $mx0 && $cx <= $mx1 && $cy >= $my0 && $cy <= $my1} {
      lset in_mouth $index [expr {[lindex $in_mouth $index] + 1}]
    }
    incr index
  }
}
set report [open $::env(ACU_REPORT) w]
puts $report "Congested global-route cells: $total in the block, $over_column of them over the column"
for {set index 0} {$index < [llength $mouths]} {incr index} {
  puts $report "Channel [expr {[llength $mouths] - 1 - $index}] mouth: [lindex $in_mouth $index]"
}
close $report
puts [exec cat $::env(ACU_REPORT)]
