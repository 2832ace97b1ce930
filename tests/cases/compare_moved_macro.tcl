# Placed database with the first slot bank moved 4.8 um west, which the
# revision compare must report
read_db $::env(ACU_CHECK_ODB)
set block [ord::get_db_block]
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
set bank [lindex $banks 0]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x - 4800}] $y
$bank setPlacementStatus FIRM
puts "Moved [$bank getName] from ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) 4.8 um west"
write_db $::env(ACU_ALTERED_ODB)
