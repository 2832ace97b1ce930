# Timing model of one corner for hand-off

source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(ACU_HANDOFF_CORNER)
if {$corner ni $::env(CORNERS)} {
  puts "Error: $corner is none of the flow's corners $::env(CORNERS)"
  exit 1
}

# Libraries of this corner only
# With several corners loaded the fast model takes the slow delays, so each
# corner gets a session of its own.
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ACU_HANDOFF_ODB)
set directory $::env(ACU_HANDOFF_DIR)
set name $::env(DESIGN_NAME)
read_spef $directory/$name.spef

# Functional constraints after the tree
set ::clock_tree_built 1
source [file join [file dirname $::env(SDC_FILE)] func.sdc]
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The model adds the source latency to its own, so it is set to zero here
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner -cell_name $name $directory/${name}_$corner.lib
