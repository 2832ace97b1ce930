# Constraints of one mode for hand-off

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ACU_HANDOFF_ODB)
set directory $::env(ACU_HANDOFF_DIR)
set name $::env(DESIGN_NAME)
read_spef $directory/$name.spef

# Mode files
set mode $::env(ACU_HANDOFF_MODE)
set constraints [file dirname $::env(SDC_FILE)]
switch $mode {
  func { set files [list $constraints/func.sdc $::env(SDC_FILE)] }
  shift { set files [list $constraints/shift.sdc] }
  default {
    puts "Error: no constraints for mode $mode"
    exit 1
  }
}
set ::clock_tree_built 1
foreach file $files {
  source $file
}
set_propagated_clock [all_clocks]

# The project's SDC finds the register at the mean clock arrival with the
# sign-off tool's procedures. The SDC is written out with that register named,
# so that the receiving tools need neither.
write_sdc $directory/${name}_$mode.sdc
