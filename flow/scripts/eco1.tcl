# ECO 1 on the routed final revision: syndrome reserve and revision field 2
# The gates below are derived by hand from the patched syndrome unit and ID
# register (eco/eco1.patch). They are placed on free sites beside their
# fan-in, in place of fillers, and only the nets that they touch are routed
# again, in Metal2 to Metal4 with every other net's wiring held. No existing
# cell moves.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco1_start.odb 5_eco1_start.sdc
set_propagated_clock [all_clocks]

global db block touched rewired new_cells fillers stretches site_width removed_fillers select_muxes select_fault
set db [ord::get_db]
set block [ord::get_db_block]
set touched {}
set rewired {}
set new_cells {}

# Lookups
# Every object is found by the name that synthesis gave it and checked
# against the cell and connection that the derivation assumes, so a
# netlist that differs stops the stage here.
proc eco_inst {name master} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "ECO 1: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    utl::error FLW 971 "ECO 1: $name is [[$inst getMaster] getName], not $master"
  }
  return $inst
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 972 "ECO 1: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc eco_expect_same {net other what} {
  if {$net ne $other} {
    utl::error FLW 973 "ECO 1: $what is on [$net getName], not on [$other getName]"
  }
}

proc eco_touch {net} {
  dict set ::touched [$net getName] $net
}

proc eco_reconnect {inst pin net} {
  dict lappend ::rewired [$inst getName] $pin
  set iterm [$inst findITerm $pin]
  eco_touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  eco_touch $net
}

# Syndrome unit: existing nets
# Names are those of synthesis. Binary write and read counts are w and r
# (w = write_gray as binary, r = read_gray_clk as binary).
set full_n_cell [eco_inst u_syndrome/_1203_ sg13g2_xnor2_1]
set full_n [eco_pin_net $full_n_cell Y]
set store_nand [eco_inst u_syndrome/_1204_ sg13g2_nand2_1]
set drop_cell [eco_inst u_syndrome/_1228_ sg13g2_o21ai_1]
set request_n [eco_pin_net [eco_inst u_syndrome/_1188_ sg13g2_nor2_1] Y]
eco_expect_same [eco_pin_net $store_nand A] $full_n "the store term's free-entry input"
eco_expect_same [eco_pin_net $drop_cell A2] $full_n "the drop term's free-entry input"
eco_expect_same [eco_pin_net $drop_cell A1] $request_n "the drop term's request input"

set write_2 [eco_pin_net [eco_inst u_syndrome/_1186_ sg13g2_inv_2] Y]
set read_2_n [eco_pin_net [eco_inst u_syndrome/_1190_ sg13g2_xnor2_1] Y]
set write_1 [eco_pin_net [eco_inst u_syndrome/_1195_ sg13g2_and2_1] X]
set read_1_n [eco_pin_net [eco_inst u_syndrome/_1199_ sg13g2_xor2_1] X]
set write_gray_0_n [eco_pin_net [eco_inst u_syndrome/_1192_ sg13g2_inv_1] Y]
set read_gray_0_n [eco_pin_net [eco_inst u_syndrome/_1198_ sg13g2_inv_1] Y]

set fault_valid [$block findNet fault_syndrome_valid]
set mismatch_valid [$block findNet mismatch_syndrome_valid]
set mismatch_ready [$block findNet mismatch_syndrome_ready]
set ready_inverter [eco_inst u_syndrome/_0588_ sg13g2_inv_1]
eco_expect_same [eco_pin_net $ready_inverter Y] $mismatch_ready "mismatch_ready"
eco_expect_same [eco_pin_net [eco_inst u_syndrome/_1188_ sg13g2_nor2_1] B] $mismatch_valid "the request term's mismatch input"

# Cause bits, at the fault side of the syndrome select
set cause {}
foreach {bit mux} {2 _0635_ 1 _0636_ 0 _0637_} {
  set net [eco_pin_net [eco_inst u_syndrome/$mux sg13g2_mux2_1] A1]
  if {[$net getName] ne "fault_syndrome\\\[[expr {48 + $bit}]\\\]"} {
    utl::error FLW 974 "ECO 1: u_syndrome/$mux selects [$net getName], not cause bit $bit"
  }
  dict set cause $bit $net
}

# Placement on free sites
# A new cell takes the nearest stretch of filler sites that is wide enough
# and lies two sites from every other net's Metal2 and via
# (eco1_free_sites.py), because the router moves a net whose wire lies over
# or beside a new cell's pins. The fillers under the cell are removed, and
# the rest is filled again after routing.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fillers {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] < 0} continue
  lassign [$inst getLocation] x y
  dict lappend fillers $y [list $x [[$inst getMaster] getWidth] $inst]
}

# Boxes where an earlier round made the router move another net
set excluded {}
if {[file exists $::env(ACU_ECO1_EXCLUDED)]} {
  set stream [open $::env(ACU_ECO1_EXCLUDED)]
  while {[gets $stream line] >= 0} {
    lappend excluded $line
  }
  close $stream
}

set stretches {}
set stream [open $::env(ACU_ECO1_FREE_SITES)]
while {[gets $stream line] >= 0} {
  lassign $line y x0 x1
  set inside 0
  foreach box $excluded {
    lassign $box left bottom right top
    if {$x0 < $right && $x1 > $left && $y < $top && $y + $row_height > $bottom} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    dict lappend stretches $y [list $x0 $x1]
  }
}
close $stream
set removed_fillers 0

proc eco_place {inst target_x target_y} {
  set width [[$inst getMaster] getWidth]

  # Nearest stretch that holds the cell
  set best {}
  dict for {y row} $::stretches {
    set distance_y [expr {abs($y - $target_y)}]
    if {$best ne "" && $distance_y >= [lindex $best 0]} continue
    foreach stretch $row {
      lassign $stretch start end
      if {$end - $start < $width} continue
      set place_x [expr {min(max($target_x, $start), $end - $width)}]
      set place_x [expr {$start + ($place_x - $start) / $::site_width * $::site_width}]
      set distance [expr {abs($place_x - $target_x) + $distance_y}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $place_x $y]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 975 "ECO 1: no free sites for [$inst getName]"
  }
  lassign $best distance place_x place_y

  # Fillers under the cell, and the stretch split around it
  set kept {}
  set orient ""
  foreach filler [dict get $::fillers $place_y] {
    lassign $filler x filler_width filler_inst
    if {$x < $place_x + $width && $x + $filler_width > $place_x} {
      set orient [$filler_inst getOrient]
      odb::dbInst_destroy $filler_inst
      incr ::removed_fillers
    } else {
      lappend kept $filler
    }
  }
  dict set ::fillers $place_y $kept
  set split {}
  foreach stretch [dict get $::stretches $place_y] {
    lassign $stretch start end
    if {$start <= $place_x && $end >= $place_x + $width} {
      if {$place_x > $start} {
        lappend split [list $start $place_x]
      }
      if {$end > $place_x + $width} {
        lappend split [list [expr {$place_x + $width}] $end]
      }
    } else {
      lappend split $stretch
    }
  }
  dict set ::stretches $place_y $split
  $inst setOrient $orient
  $inst setLocation $place_x $place_y
  $inst setPlacementStatus PLACED
  utl::info FLW 976 [format "ECO 1: %s (%s) at (%.2f, %.2f) um, %.1f um from its target" \
    [$inst getName] [[$inst getMaster] getName] [expr {$place_x / 1000.0}] [expr {$place_y / 1000.0}] \
    [expr {$distance / 1000.0}]]
}

proc eco_cell {name master connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] u_syndrome/eco1_$name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    eco_touch $net
  }
  set output [odb::dbNet_create $::block u_syndrome/eco1_${name}_net]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  eco_touch $output
  lappend ::new_cells $inst
  return $output
}

# Fault kind
# quarantine_n = ~(cause == 5), counted = fault_valid & ~quarantine
set quarantine_n [eco_cell quarantine_n sg13g2_nand3b_1 [list A_N [dict get $cause 1] B [dict get $cause 2] C [dict get $cause 0]]]
set counted [eco_cell counted sg13g2_and2_1 [list A $fault_valid B $quarantine_n]]

# mismatch_ready = ~counted, from the inverter that drove it before
eco_reconnect $ready_inverter A $counted

# Syndrome select
# select_fault = ~take_mismatch = ~(mismatch_valid & ~counted). It drives
# the select buffers and muxes that fault_valid drove, and fault_valid
# keeps its other loads (the request term and a scan input).
set select_fault [eco_cell select_fault sg13g2_nand2b_2 [list A_N $counted B $mismatch_valid]]

set select_muxes {}
foreach inst [$block getInsts] {
  if {![string match u_syndrome/* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_mux2_1"} continue
  if {[string match {u_syndrome/incoming*} [[eco_pin_net $inst X] getName]]} {
    dict set select_muxes [$inst getName] 1
  }
}
if {[dict size $select_muxes] != 54} {
  utl::error FLW 977 "ECO 1: [dict size $select_muxes] syndrome select muxes, not 54"
}

# Pins whose whole fan-out through buffers ends on select muxes
proc eco_select_only {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::select_muxes [$inst getName]]} {
    return [expr {[[$iterm getMTerm] getName] eq "S"}]
  }
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach load [[eco_pin_net $inst X] getITerms] {
    if {[$load isInputSignal] && ![eco_select_only $load]} {
      return 0
    }
  }
  return 1
}

proc eco_move_select {net} {
  set moved 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[eco_select_only $iterm]} {
      eco_reconnect [$iterm getInst] [[$iterm getMTerm] getName] $::select_fault
      incr moved
    } elseif {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      incr moved [eco_move_select [eco_pin_net [$iterm getInst] X]]
    }
  }
  return $moved
}
set moved [eco_move_select $fault_valid]
utl::info FLW 978 "ECO 1: $moved select pins moved from fault_valid to select_fault"

# Write side's count
# used[2] = w[2] ^ r[2] ^ borrow from bits 1 and 0
set write_0 [eco_cell write_0 sg13g2_xnor2_1 [list A $write_gray_0_n B $write_1]]
set read_0 [eco_cell read_0 sg13g2_xor2_1 [list A $read_gray_0_n B $read_1_n]]
set less_0 [eco_cell less_0 sg13g2_nor2b_1 [list A $write_0 B_N $read_0]]
set borrow_generate [eco_cell borrow_generate sg13g2_nor2_1 [list A $write_1 B $read_1_n]]
set borrow_propagate [eco_cell borrow_propagate sg13g2_nand2_1 [list A $write_1 B $read_1_n]]
set borrow_2 [eco_cell borrow_2 sg13g2_a21o_1 [list A1 $less_0 A2 $borrow_propagate B1 $borrow_generate]]
set differ_2 [eco_cell differ_2 sg13g2_xnor2_1 [list A $write_2 B $read_2_n]]
set used_2 [eco_cell used_2 sg13g2_xor2_1 [list A $differ_2 B $borrow_2]]

# Store and drop
# store_room = ~full & ~(~counted & used[2]) replaces ~full in both terms,
# and the drop term's request input becomes ~counted & ~mismatch_valid, so
# drop = counted ? full : mismatch_valid & (full | used[2]).
set reserve_open [eco_cell reserve_open sg13g2_nand2b_1 [list A_N $counted B $used_2]]
set store_room [eco_cell store_room sg13g2_and2_1 [list A $full_n B $reserve_open]]
eco_reconnect $store_nand A $store_room
eco_reconnect $drop_cell A2 $store_room
# Drive 2, whose larger gates keep the antenna ratio of the long
# mismatch_syndrome_valid wire under the limit (213.87 of 200 with a nor2_1
# on the final revision with spares)
set no_drop [eco_cell no_drop sg13g2_nor2_2 [list A $mismatch_valid B $counted]]
eco_reconnect $drop_cell A1 $no_drop

# ID read data
# Revision 1 to 2 moves the ID term from bit 4 to bit 5. The two cells that
# hold the syndrome address bits swap places in the read-data OR: the one
# with the ID term (a21oi) now serves bit 5, and the plain nand2 bit 4.
set id_cell [eco_inst u_ahb/_508_ sg13g2_a21oi_1]
set plain_cell [eco_inst u_ahb/_505_ sg13g2_nand2_1]
set bit_4_or [eco_inst u_ahb/_511_ sg13g2_nand4_1]
set bit_5_or [eco_inst u_ahb/_506_ sg13g2_nand4_1]
set bit_4_term [eco_pin_net $id_cell Y]
set bit_5_term [eco_pin_net $plain_cell Y]
eco_expect_same [eco_pin_net $bit_4_or B] $bit_4_term "read-data bit 4's ID term"
eco_expect_same [eco_pin_net $bit_5_or D] $bit_5_term "read-data bit 5's address term"
set head_4 [eco_pin_net $id_cell A2]
set head_5 [eco_pin_net $plain_cell B]
eco_expect_same $head_4 [$block findNet {syndrome_head\[4\]}] "the ID cell's address bit"
eco_expect_same $head_5 [$block findNet {syndrome_head\[5\]}] "the plain cell's address bit"
eco_reconnect $id_cell A2 $head_5
eco_reconnect $plain_cell B $head_4
eco_reconnect $id_cell Y $bit_5_term
eco_reconnect $plain_cell Y $bit_4_term

# Places
# Each new cell goes to the median of its nets' bounding-box edges, which
# gives the least added wire length, found by a few rounds in which the new
# cells count at their last place.
proc eco_median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

set targets {}
for {set round 0} {$round < 6} {incr round} {
  set next {}
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set net_xs {}
      set net_ys {}
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $targets [$neighbour getName]]} {
          lassign [dict get $targets [$neighbour getName]] x y
        } elseif {[$neighbour getPlacementStatus] ne "NONE"} {
          lassign [$neighbour getLocation] x y
        } else {
          continue
        }
        lappend net_xs $x
        lappend net_ys $y
      }
      if {[llength $net_xs] == 0} continue
      lappend xs [tcl::mathfunc::min {*}$net_xs] [tcl::mathfunc::max {*}$net_xs]
      lappend ys [tcl::mathfunc::min {*}$net_ys] [tcl::mathfunc::max {*}$net_ys]
    }
    if {[llength $xs] == 0} continue
    dict set next [$inst getName] [list [eco_median $xs] [eco_median $ys]]
  }
  set targets $next
}
foreach inst $new_cells {
  eco_place $inst {*}[dict get $targets [$inst getName]]
}

# Supplies of the new cells
global_connect
utl::info FLW 979 "ECO 1: [llength [dict keys $touched]] nets touched, $removed_fillers fillers removed, [llength $excluded] boxes excluded"
set stream [open $::env(REPORTS_DIR)/eco1_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream

# Cell list for the run record and the picture
set stream [open $::env(REPORTS_DIR)/eco1_cells.txt w]
foreach inst [$block getInsts] {
  if {[string match u_syndrome/eco1_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $stream [format "new %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}
dict for {name pins} $rewired {
  if {![string match u_syndrome/eco1_* $name]} {
    puts $stream "rewired $name [lsort -unique $pins]"
  }
}
close $stream

# Wiring of the touched nets goes; eco_route.py routes them in a scratch
# copy where every other net is held, eco_splice.py puts that wiring into
# this database, and eco1_finish.tcl fills, checks and times the result
foreach net [dict values $touched] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_eco1_patched.odb
