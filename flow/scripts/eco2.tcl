# ECO 2 on ECO 1's routed database: interrupt held while the overflow flag
# is set, and revision field 3
# Both changes are built from spare a21oi cells, so no cell is added,
# removed, moved or resized. This session changes the netlist and removes
# the touched nets' wiring; eco_route.py routes them in Metal2 to Metal4
# and eco_splice.py puts that wiring into this database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco2_start.odb 5_eco2_start.sdc

global block touched used_spares
set block [ord::get_db_block]
set touched {}
set used_spares {}

# Lookups
# Cells and nets are found by synthesis names and checked against the
# connection that the gate list assumes, so a netlist that differs stops
# the stage.
proc cell {name master} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    utl::error FLW 990 "ECO 2: no $master named $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 991 "ECO 2: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# Placement and hold repair may have put buffers or delay cells on a net,
# so a connection is judged at the net that drives them.
proc source_net {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      return $net
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
}

proc expect {net other what} {
  if {[source_net $net] ne [source_net $other]} {
    utl::error FLW 992 "ECO 2: $what is on [$net getName], not on [$other getName]"
  }
}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    touch $net
  }
}

# Nearest free spare of a kind to the pins of the nets that it will join.
# dont_touch is lifted from the spare and from the tie nets that it leaves.
proc take_spare {master nets} {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set best ""
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
    if {[dict exists $::used_spares [$inst getName]]} continue
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    utl::error FLW 993 "ECO 2: no free spare $master"
  }
  set spare [lindex $best 1]
  dict set ::used_spares [$spare getName] 1
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  utl::info FLW 994 [format "ECO 2: %s at %.1f um from its nets' centre" [$spare getName] [expr {[lindex $best 0] / 1000.0}]]
  return $spare
}

proc spare_output {spare name} {
  set net [odb::dbNet_create $::block $name]
  [$spare findITerm Y] connect $net
  touch $net
  return $net
}

# Interrupt
# irq_flag loads irq_enable & (head_valid | (overflow_flag & core_up)).
# Synthesis built irq_enable & head_valid as a nor2b of irq_enable and the
# inverted head_valid, so a spare a21oi that gives
# ~(head_valid | (overflow_flag & core_up)) takes the inverter's place at
# the nor2b.
set irq_flag [cell {u_syndrome/irq_flag$_DFF_PN0_} sg13g2_sdfrbpq_1]
set irq_and [cell u_syndrome/_1214_ sg13g2_nor2b_2]
set head_inverter [cell u_syndrome/_0734_ sg13g2_inv_8]
set overflow_flag [cell {u_syndrome/overflow_flag$_DFFE_PN0P_} sg13g2_sdfrbpq_1]
set core_ready_sync [cell {u_core_ready_sync/stage\[1\]$_DFF_PN0_} sg13g2_sdfrbpq_1]
set irq_enable_flag [cell {u_ahb/irq_enable_flag$_DFFE_PN0P_} sg13g2_sdfrbpq_1]

set head_valid [$block findNet syndrome_head_valid]
set overflow [pin_net $overflow_flag Q]
set core_up [pin_net $core_ready_sync Q]
expect [pin_net $irq_flag D] [pin_net $irq_and Y] "irq_flag's D"
expect [pin_net $irq_and B_N] [pin_net $irq_enable_flag Q] "the nor2b's irq_enable input"
expect [pin_net $irq_and A] [pin_net $head_inverter Y] "the nor2b's inverted head_valid"
expect [pin_net $head_inverter A] $head_valid "the inverter's head_valid"

set irq_spare [take_spare sg13g2_a21oi_1 [list $overflow $core_up $head_valid [pin_net $irq_and A]]]
reconnect $irq_spare A1 $overflow
reconnect $irq_spare B1 $head_valid
set irq_term [spare_output $irq_spare u_syndrome/eco2_irq_n]
reconnect $irq_and A $irq_term

# core_up already drives Liberty's limit of eight inputs, one of them the
# buffer that feeds the syndrome unit's own copy. A spare buffer takes that
# buffer's input and the new gate's, so core_up keeps eight. Placement
# names that buffer, so it is found on the net and not by name.
set core_up_buffer ""
foreach iterm [$core_up getITerms] {
  set inst [$iterm getInst]
  if {[string match u_syndrome/* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_buf_1"} {
    set core_up_buffer $inst
  }
}
if {$core_up_buffer eq ""} {
  utl::error FLW 997 "ECO 2: core_up drives no buffer of the syndrome unit"
}
set core_up_loads [expr {[llength [$core_up getITerms]] - 1}]
if {$core_up_loads != 8} {
  utl::error FLW 996 "ECO 2: core_up drives $core_up_loads inputs, 8 expected"
}
set up_spare [take_spare sg13g2_buf_4 [list $core_up]]
reconnect $up_spare A $core_up
set core_up_copy [odb::dbNet_create $block u_syndrome/eco2_core_up]
[$up_spare findITerm X] connect $core_up_copy
touch $core_up_copy
reconnect $core_up_buffer A $core_up_copy
reconnect $irq_spare A2 $core_up_copy

# ID read data
# Revision 2 to 3 sets bit 4 of the ID value. ECO 1 left bit 5's term as an
# a21oi with the ID select and bit 4's as a plain nand2 of the syndrome
# address select and head[4]. A spare a21oi with the same two inputs and the
# ID select drives bit 4's term in place of the nand2, whose output is left
# open.
set id_term_cell [cell u_ahb/_508_ sg13g2_a21oi_1]
set bit_4_cell [cell u_ahb/_505_ sg13g2_nand2_1]
set bit_4_or [cell u_ahb/_511_ sg13g2_nand4_1]
set bit_4_term [pin_net $bit_4_cell Y]
set read_id [pin_net $id_term_cell B1]
set synd_select [pin_net $bit_4_cell A]
set head_4 [pin_net $bit_4_cell B]
expect [pin_net $bit_4_or B] $bit_4_term "read-data bit 4's term"
expect $head_4 [$block findNet {syndrome_head\[4\]}] "bit 4's address bit"
expect [pin_net $id_term_cell A2] [$block findNet {syndrome_head\[5\]}] "bit 5's address bit"

set id_spare [take_spare sg13g2_a21oi_1 [list $synd_select $head_4 $read_id $bit_4_term]]
reconnect $id_spare A1 $synd_select
reconnect $id_spare A2 $head_4
reconnect $id_spare B1 $read_id
reconnect $bit_4_cell Y NULL
reconnect $id_spare Y $bit_4_term

set stream [open $::env(REPORTS_DIR)/eco2_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
set stream [open $::env(REPORTS_DIR)/eco2_cells.txt w]
foreach spare [dict keys $used_spares] {
  set inst [$block findInst $spare]
  lassign [$inst getLocation] x y
  puts $stream [format "spare %s %s %.2f %.2f" $spare [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts $stream "open u_ahb/_505_ Y"
puts $stream "rewired u_syndrome/_1214_ A"
close $stream

# Wiring of the touched nets goes
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 995 "ECO 2: [dict size $touched] nets touched, [dict size $used_spares] spares used"
orfs_write_db $::env(RESULTS_DIR)/5_eco2_patched.odb
