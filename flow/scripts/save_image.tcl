# Rectangles of a placed database for the placement picture, one per line:
# group x0 y0 x1 y1 in um, drawn by placement_image.py

read_db $::env(ACU_IMAGE_ODB)
set block [ord::get_db_block]

proc rect {file group box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts $file [format "%s %.2f %.2f %.2f %.2f" $group [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set file [open $::env(ACU_IMAGE_RECTS) w]
rect $file die [$block getDieArea]
rect $file core [$block getCoreArea]

# Units by instance path; cells of other units are drawn plain
set units {u_wbuf wbuf u_walk_entry walk u_footprint walk u_order order u_resolve resolve
  u_quarantine resolve gen_slot slot u_local_resp response u_slice_ slice
  u_ahb ahb u_cfg ahb u_syndrome ahb}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    rect $file macro [$inst getBBox]
    continue
  }
  set group cell
  foreach {prefix unit} $units {
    if {[string first $prefix [$inst getName]] == 0} {
      set group $unit
      break
    }
  }
  rect $file $group [$inst getBBox]
}
foreach blockage [$block getBlockages] {
  rect $file [expr {[$blockage isSoft] ? "soft" : "hard"}] [$blockage getBBox]
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      rect $file [expr {[$bterm getSigType] eq "SIGNAL" ? "pin" : "supply"}] $box
    }
  }
}
close $file
