# Rectangles for the picture of ECO 1 on the routed final revision, drawn by
# placement_image.py. New cells are drawn as 16 um squares and rewired
# cells as 10 um squares, since a cell itself is a few microns wide.

read_db $::env(ACU_IMAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc rect {file group box} {
  puts $file [format "%s %.2f %.2f %.2f %.2f" $group [expr {[$box xMin] / $::dbu}] \
    [expr {[$box yMin] / $::dbu}] [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}

proc marker {file group inst size} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  puts $file [format "%s %.2f %.2f %.2f %.2f" $group [expr {$x - $size / 2.0}] [expr {$y - $size / 2.0}] \
    [expr {$x + $size / 2.0}] [expr {$y + $size / 2.0}]]
}

set groups {}
set cells [open $::env(ACU_ECO1_CELLS)]
while {[gets $cells line] >= 0} {
  dict set groups [lindex $line 1] [lindex $line 0]
}
close $cells

set file [open $::env(ACU_IMAGE_RECTS) w]
rect $file die [$block getDieArea]
rect $file core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    rect $file macro [$inst getBBox]
  } elseif {[string match u_syndrome/* [$inst getName]] || [string match u_ahb/* [$inst getName]]} {
    rect $file ahb [$inst getBBox]
  } elseif {![string match *FILLER* [$inst getName]]} {
    rect $file cell [$inst getBBox]
  }
}
dict for {name group} $groups {
  marker $file $group [$block findInst $name] [expr {$group eq "new" ? 16 : 10}]
}
close $file
