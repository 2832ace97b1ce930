# Abstract, netlists and parasitics of the final database for hand-off

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ACU_HANDOFF_ODB)
set directory $::env(ACU_HANDOFF_DIR)
set name $::env(DESIGN_NAME)

# Routing
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed && ![env_var_equals ACU_HANDOFF_UNROUTED 1]} {
  puts "Error: [file tail $::env(ACU_HANDOFF_ODB)] is not routed"
  exit 1
}

# Abstract
write_abstract_lef -bloat_occupied_layers $directory/$name.lef

# Netlists
# The netlist with supplies keeps fillers, taps and decaps for LVS. The
# logical one drops them, as the flow's own final netlist does.
write_verilog -remove_cells [find_physical_only_masters] $directory/$name.v
write_verilog -include_pwr_gnd $directory/$name.pg.v

# Parasitics
# The kit's extraction rules hold one process corner, which serves both timing corners.
if {$routed} {
  cd $directory
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $directory/$name.spef
  file delete $directory/$name.totCap
} else {
  puts "Warning: [file tail $::env(ACU_HANDOFF_ODB)] is not routed, so the SPEF is estimated from placement"
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $directory/$name.spef

  # The estimate is written per corner, and the kit's layer values are the same at both
  file rename $directory/${name}_[lindex $::env(CORNERS) 0].spef $directory/$name.spef
  foreach corner [lrange $::env(CORNERS) 1 end] {
    file delete $directory/${name}_$corner.spef
  }
}
if {![file exists $directory/$name.spef]} {
  puts "Error: no SPEF was written"
  exit 1
}
