# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and TopMetal1
# The block's supply pins are the TopMetal1 stripes. At 5 um wide and 100 um
# apart, a stripe fed only at its two ends drops about 6 mV over the core's
# height at 35 mA/mm2, a sixth of the 3% budget. TopMetal2 stays the chip's.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 100.0 -offset 25.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps over the cells
# A grid of their own, because in the rails' grid pdngen expects every rail to
# reach Metal5 and fails (PDN-0179). Each strap lies midway between two rails,
# every 7 rows, so the rails' via stacks to TopMetal1 pass beside it.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 1.6 -pitch 52.92 -spacing 24.86 -offset 1.09
add_pdn_stripe -grid straps -layer TopMetal1 -width 5.0 -pitch 100.0 -offset 25.0
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# Memory grid
# The banks' VDD!, VDDARRAY! and VSS! pins stand upright on Metal4, VDD! only
# in the 38.8 um next to the pin edge and VDDARRAY! only in the rest. Metal5
# stripes every 12 um, alternating, cross both parts in either orientation.
define_pdn_grid -name memory -macro -grid_over_boundary -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -pitch 24.0 -offset 4.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
