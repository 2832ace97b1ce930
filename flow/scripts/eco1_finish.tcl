# ECO 1's routed database finished: the touched nets' wiring from the
# scratch routing (eco_route.py, spliced by eco_splice.py), antennas
# checked, fillers placed again where new cells left gaps, and timing with
# sign-off's extraction
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco1_spliced.odb 5_eco1_start.sdc
set_propagated_clock [all_clocks]

check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_eco1_routed.def

# Timing with sign-off's extraction
source $::env(ACU_ROOT)/flow/scripts/extract_corners.tcl
acu_extract_corners $::env(RESULTS_DIR)/5_eco1
source $::env(ACU_ROOT)/flow/scripts/eco_figures.tcl
utl::info FLW 980 "ECO 1 routed: [acu_eco_format [acu_eco_figures]]"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 3 -format end
report_checks -through [get_nets -quiet {u_syndrome/eco1_*}] -path_delay max
report_checks -through [get_nets -quiet {u_syndrome/eco1_*}] -path_delay min
