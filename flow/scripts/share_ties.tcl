# Shared tie cells
# Synthesis ties the reset pin of every register without a reset to its own
# tie cell (7,130 in the base). Once the cells have places, the loads within
# each 40 um tile share one tie per eight, the fanout limit, and the rest go.
set block [ord::get_db_block]
set tile [expr {40 * [$block getDbUnitsPerMicron]}]
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set loads [lmap iterm [$net getITerms] {expr {$iterm eq $output ? [continue] : $iterm}}]
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  set load_inst [$load getInst]
  if {[[$load_inst getMaster] isBlock]} continue
  lassign [$load_inst getLocation] x y
  dict lappend groups [list [$inst getMaster] [expr {$x / $tile}] [expr {$y / $tile}]] [list $x $y $inst $load]
}

set kept 0
set removed 0
dict for {key members} $groups {
  set members [lsort -integer -index 0 $members]
  for {set start 0} {$start < [llength $members]} {incr start 8} {
    set group [lrange $members $start [expr {$start + 7}]]
    set keeper [lindex $group 0 2]
    set keeper_net [[lindex $group 0 3] getNet]
    set sum_x 0
    set sum_y 0
    foreach member $group {
      lassign $member x y tie load
      incr sum_x $x
      incr sum_y $y
      if {$tie eq $keeper} continue
      set old_net [$load getNet]
      $load disconnect
      $load connect $keeper_net
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
      incr removed
    }
    $keeper setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    incr kept
  }
}
puts "Ties: $kept shared by loads within a tile, $removed removed"
