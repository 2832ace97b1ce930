# Rectangles of the registers of a routed database by clock arrival, for the
# clock picture: each register's latest arrival at the slow corner against
# the mean of all clk registers, in bins of 0.1 ns, drawn by
# placement_image.py

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ACU_IMAGE_ODB)
read_spef [file rootname $::env(ACU_IMAGE_ODB)].spef
set ::clock_tree_built 1
source [file join [file dirname $::env(SDC_FILE)] func.sdc]
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc rect {file group box} {
  puts $file [format "%s %.2f %.2f %.2f %.2f" $group [expr {[$box xMin] / double($::dbu)}] \
    [expr {[$box yMin] / double($::dbu)}] [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

set arrivals [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e9 || [get_property [$pin instance] is_memory]} continue
  dict set arrivals [get_full_name [$pin instance]] $arrival
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
utl::info FLW 981 [format "%d clk registers, mean arrival %.3f ns" [dict size $arrivals] $mean]

set file [open $::env(ACU_IMAGE_RECTS) w]
rect $file die [$block getDieArea]
rect $file core [$block getCoreArea]
set counts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    rect $file macro [$inst getBBox]
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {![dict exists $arrivals $name]} continue
  set offset [expr {[dict get $arrivals $name] - $mean}]
  set group [expr {$offset < -0.15 ? "early2" : $offset < -0.05 ? "early" : $offset <= 0.05 ? "mean" : $offset <= 0.15 ? "late" : "late2"}]
  dict incr counts $group
  rect $file $group [$inst getBBox]
}
close $file
dict for {group count} $counts {
  utl::info FLW 982 "$group: $count registers"
}
