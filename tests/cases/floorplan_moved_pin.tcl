# Placed database with one west pin moved 30 um south along the edge, which
# the floorplan check must reject for its order
read_db $::env(ACU_CHECK_ODB)
set block [ord::get_db_block]
set box [lindex [[lindex [[$block findBTerm s_axi_awvalid] getBPins] 0] getBoxes] 0]
set x [expr {[$box xMin] / 1000.0}]
set y [expr {([$box yMin] + [$box yMax]) / 2000.0 - 30.24}]
place_pin -pin_name s_axi_awvalid -layer Metal3 -location [list $x $y] -pin_size {0.80 0.30} -force_to_die_boundary
write_db $::env(ACU_ALTERED_ODB)
