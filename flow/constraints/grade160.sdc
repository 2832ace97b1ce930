# Agnomen-ACU 160 MHz grade, functional constraints

# Core clock
# 6.25 ns with 3% setup uncertainty. The scan ports keep 30% of the period,
# and every one-period bound in the shared file is taken from clk.
set core_period 6.25
set core_setup_uncertainty 0.1875
set core_scan_budget [expr {0.3 * $core_period}]

# Ports, resets and crossings as in the 137 MHz grade. The flow reads a copy
# of this file from its results folder, so the shared file is found from the
# project's root.
set project_root [expr {[info exists ::env(ACU_ROOT)] ? $::env(ACU_ROOT) : [pwd]}]
source [file join $project_root flow constraints agnomen_acu.sdc]
