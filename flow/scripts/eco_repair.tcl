# Timing repair on the routed database
# The repair works on the placed cells against the extracted parasitics of
# eco.tcl, with incremental global routing, and the detailed router then
# wires only the nets that changed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_eco.spef

remove_fillers
global_route -start_incremental -allow_congestion

# Scan outputs
# The chains' last flip-flops drive scan_out directly, and every switching
# port needs a buffer, so each such port gets one beside its pin.
set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  }
  # The port keeps its net, which carries its name in the netlist, and the
  # old driver moves to a new net in front of the buffer.
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer_master "${name}_buffer"]
  set chain_net [odb::dbNet_create $block "${name}_chain"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $chain_net
  }
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm X] connect $net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] - 4 * [$port_buffer_master getHeight]}]
  $buffer setPlacementStatus PLACED
}
global_connect

# Sign-off reads 12% more capacitance at the slow corner than this extraction
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup_margin 0.05 -hold_margin 0.03 -repair_tns 100 -match_cell_footprint
detailed_placement
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
