# Agnomen-ACU 160 MHz grade, scan shift constraints

# The reset and crossing bounds keep one period of the grade's core clock
set core_period 6.25

set project_root [expr {[info exists ::env(ACU_ROOT)] ? $::env(ACU_ROOT) : [pwd]}]
source [file join $project_root flow constraints shift.sdc]
