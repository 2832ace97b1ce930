# Diodes at the SRAM inputs
# The banks' LEF has no antenna values, so check_antennas never sees the gates
# behind their input pins and the router's repair leaves those nets alone. A
# diode beside every driven input pin protects them whatever the wiring.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set diodes 0

foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    continue
  }
  set bank_box [$inst getBBox]
  set bank_middle [expr {([$bank_box yMin] + [$bank_box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }

    # Tied inputs sit on short wires from a shared tie cell
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }

    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] < $bank_middle} {
      set y [expr {[$bank_box yMin] - 2 * $row_height}]
    } else {
      set y [expr {[$bank_box yMax] + $row_height}]
    }
    set diode [odb::dbInst_create $block $diode_master "sram_input_diode_$diodes"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
utl::info FLW 950 "$diodes diodes placed at SRAM inputs"

# Clock nets over the fanout limit
# The tree builder left a few small trees with a root buffer that drives 16
# buffers, twice Liberty's limit of 8. Each such net is split in two by a twin
# of its driver, fed from the same net, that takes the eastern half of the
# loads, so both halves stay at the same depth.
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$master getName] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 8 || $driver eq ""} {
    continue
  }
  set driver_inst [$driver getInst]
  if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
    utl::warn FLW 951 "[$net getName] drives [llength $loads] clock pins from a [[$driver_inst getMaster] getName]"
    continue
  }
  set loads [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [$iterm getAvgXY] 1]}]]
  set moved [lrange $loads [expr {[llength $loads] / 2}] end]
  set twin [odb::dbInst_create $block [$driver_inst getMaster] "[$driver_inst getName]_split"]
  set twin_net [odb::dbNet_create $block "[$net getName]_split"]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$driver_inst findITerm A] getNet]
  [$twin findITerm X] connect $twin_net
  set x 0
  set y 0
  foreach entry $moved {
    set iterm [lindex $entry 0]
    lassign [$iterm getAvgXY] found load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
    $iterm disconnect
    $iterm connect $twin_net
  }
  $twin setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $twin setPlacementStatus PLACED
  incr split_nets
}
utl::info FLW 952 "$split_nets clock nets split at the fanout limit"

global_connect
detailed_placement
check_placement -verbose

# Capacity held back for the detailed router
# Placement saw a flat 0.3. For routing, Metal2 keeps room for pin access in
# the rows, and Metal4 and Metal5, which carry the long nets and the only
# tracks over the banks, give the router more.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Test controls low for the repair after global route
# With ACU_FUNCTIONAL_SETUP set, this stage repairs the functional mode
# only, and the routed ECO stage repairs hold with the controls free.
if {[info exists ::env(ACU_FUNCTIONAL_SETUP)] && $::env(ACU_FUNCTIONAL_SETUP)} {
  foreach port {test_mode scan_en} {
    set_case_analysis 0 [get_ports $port]
  }
}
