# Channel cells
# They were locked for the global placer only, so legalization and repair may move them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

source [file join [file dirname [info script]] scan_stitch.tcl]
