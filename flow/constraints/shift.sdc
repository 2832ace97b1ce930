# Scan shift mode, both clock ports driven by the 25 MHz tester

# Core clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# AHB-Lite clock
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.2 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Test controls
# Shift mode holds test_mode and scan_en high: resets come straight from their
# pins, the SRAMs are idle and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Port delays count from each clock's mean arrival at its registers
set signoff_command [lindex [auto_execok signoff] 0]
while {[file type $signoff_command] eq "link"} {
    set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]
}
source [file join [file dirname [file dirname $signoff_command]] sdc.tcl]
set core_clock [at_mean_arrival clk]
set ahb_clock [at_mean_arrival hclk]

# AXI4 ports and core scan chains
set core_inputs [concat [get_ports -filter "direction == input" s_axi_*] \
    [get_ports -filter "direction == input" m_axi_*] \
    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}] \
    [get_ports {test_mode scan_en}]]
set core_outputs [concat [get_ports -filter "direction == output" s_axi_*] \
    [get_ports -filter "direction == output" m_axi_*] \
    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]]
set_input_delay {*}$core_clock -max 12.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 12.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# AHB-Lite port, interrupt and the hclk scan chain
set ahb_inputs [concat [get_ports -filter "direction == input" ahb_*] [get_ports {scan_in[7]}]]
set ahb_outputs [concat [get_ports -filter "direction == output" ahb_*] [get_ports {irq scan_out[7]}]]
set_input_delay {*}$ahb_clock -max 12.0 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 12.0 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0.0 $ahb_outputs

# Resets
# The bounds below keep the functional period of clk, which a speed grade's
# own shift SDC sets before it reads this file
if {![info exists core_period]} {
    set core_period 7.3
}

# With test_mode high each reset pin reaches its domain's flops directly. The
# tester holds both inactive while shifting, so each keeps the functional bound
# of one period of the clock it releases, and has no removal check at the pin.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# Crossings between clk and hclk
# No chain crosses between the clocks, and the tester gives them no fixed
# phase, so they stay asynchronous here with the functional bound of one clk
# period and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Syndrome words reach ahb_hrdata through the read mux with no hclk register.
# A word is written at least three hclk cycles before the write pointer shows
# it, so the path is bounded to one hclk period less the port's budget.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_ports ahb_hrdata*]
