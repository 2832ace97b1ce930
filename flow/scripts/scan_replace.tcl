# Scan flops
# Every register becomes its scan twin (sg13g2_sdfrbp*) here, ahead of the
# power grid, because scan_replace fails on a database that has one.
scan_replace

set block [ord::get_db_block]
set square_um [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set scan_flops 0
set plain_flops {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $square_um}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_sdf* [$master getName]]} {
    incr scan_flops
  } elseif {[$master isSequential] && [$master findMTerm D] ne "NULL"} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops] > 0} {
  utl::error FLW 920 "[llength $plain_flops] registers have no scan twin: [lrange $plain_flops 0 9]"
}

# Utilization as the floorplan defines it: cells over the core less the macros
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $square_um}]
puts [format "Scan: %d scan flops. Cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.2f%%" \
  $scan_flops $cell_area $macro_area $core_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
