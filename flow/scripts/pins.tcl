# Block pins
# West edge: both AXI4 ports on Metal3, in the committed order. North edge:
# AHB-Lite, interrupt, clocks, resets and scan on Metal2. Nothing east or south.

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

proc to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# West order, north to south
set west_pins {}
set order_file [open $::env(ACU_WEST_PIN_ORDER)]
foreach line [split [read $order_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend west_pins $line
  }
}
close $order_file

# North order, west to east
# The AHB-Lite slave and its synchronizers sit under the west half of the
# north edge, and the core clock enters nearest the memory column.
set north_patterns {
  scan_in* test_mode scan_en hresetn hclk
  ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hready
  ahb_hwdata* ahb_hrdata* ahb_hreadyout ahb_hresp irq
  rst_n clk scan_out*
}
set north_pins {}
foreach pattern $north_patterns {
  set matched {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend matched [$bterm getName]
    }
  }
  lappend north_pins {*}[lsort -dictionary $matched]
}

# Every signal pin has exactly one side
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  set sides [expr {($name in $west_pins) + ($name in $north_pins)}]
  if {$sides != 1} {
    utl::error FLW 901 "pin $name is given $sides sides"
  }
}
foreach name $west_pins {
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 902 "west pin $name of the order file is not a port"
  }
}

# West edge
# 612 pins at six Metal3 tracks (2.52 um) span 1,540 um, centred on the core.
set track_y 0.42
set west_pitch [expr {6 * $track_y}]
set core_middle [expr {([to_um [$core yMin]] + [to_um [$core yMax]]) / 2.0}]
set west_top [expr {$core_middle + ([llength $west_pins] - 1) * $west_pitch / 2.0}]
set west_top [expr {floor($west_top / $track_y) * $track_y}]
set die_x [to_um [$die xMin]]
set y $west_top
foreach name $west_pins {
  place_pin -pin_name $name -layer Metal3 -location [list $die_x $y] \
    -pin_size {0.80 0.30} -force_to_die_boundary
  set y [expr {$y - $west_pitch}]
}

# North edge
# Ten Metal2 tracks (4.8 um) apart, centred over the logic west of the column.
set track_x 0.48
set north_pitch [expr {10 * $track_x}]
set column_width 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_width [expr {max($column_width, [to_um [[$inst getMaster] getWidth]])}]
  }
}
set logic_middle [expr {([to_um [$core xMin]] + [to_um [$core xMax]] - $column_width) / 2.0}]
set north_left [expr {$logic_middle - ([llength $north_pins] - 1) * $north_pitch / 2.0}]
set north_left [expr {ceil($north_left / $track_x) * $track_x}]
set die_y [to_um [$die yMax]]
set x $north_left
foreach name $north_pins {
  place_pin -pin_name $name -layer Metal2 -location [list $x $die_y] \
    -pin_size {0.30 0.80} -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}

puts "Pins: [llength $west_pins] west from y = $west_top um at $west_pitch um,\
  [llength $north_pins] north from x = $north_left um at $north_pitch um"
