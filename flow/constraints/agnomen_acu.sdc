# Agnomen-ACU functional constraints, read by the flow with test_mode and scan_en free

# Core clock
# A speed grade's own SDC sets these three before it reads this file
if {![info exists core_period]} {
    set core_period 7.3
    set core_setup_uncertainty 0.219
    set core_scan_budget 2.19
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# AHB-Lite clock
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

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

# Upstream AXI4
set upstream_inputs [get_ports -filter "direction == input" s_axi_*]
set upstream_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$core_clock -max 3.3 $upstream_inputs
set_input_delay {*}$core_clock -min 0.0 $upstream_inputs
set_output_delay {*}$core_clock -max 3.3 $upstream_outputs
set_output_delay {*}$core_clock -min 0.0 $upstream_outputs

# Downstream AXI4
set downstream_inputs [get_ports -filter "direction == input" m_axi_*]
set downstream_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core_clock -max 2.9 $downstream_inputs
set_input_delay {*}$core_clock -min 0.0 $downstream_inputs
set_output_delay {*}$core_clock -max 2.9 $downstream_outputs
set_output_delay {*}$core_clock -min 0.0 $downstream_outputs

# AHB-Lite slave
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$ahb_clock -max 11.0 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 11.0 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0.0 $ahb_outputs

# Interrupt
set_output_delay {*}$ahb_clock -max 10.0 [get_ports irq]
set_output_delay {*}$ahb_clock -min 0.0 [get_ports irq]

# Scan and test controls
# The tester's 12 ns of 40 ns is scaled to 30% of each functional period, so
# the flow times shift paths (chains 0 to 6 on clk, chain 7 on hclk) as well.
# test_mode and scan_en reach the hclk side under the clk-to-hclk bound below.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $core_scan_budget [concat $core_scan_inputs [get_ports {test_mode scan_en}]]
set_input_delay {*}$core_clock -min 0.0 [concat $core_scan_inputs [get_ports {test_mode scan_en}]]
set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$ahb_clock -max 6.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ahb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ahb_clock -max 6.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ahb_clock -min 0.0 [get_ports {scan_out[7]}]

# Resets
# Both resets are asserted asynchronously, so each is bounded to one period
# of the clock it releases and has no removal check at the pin.
set core_bound [get_property [get_clocks clk] period]
set_max_delay $core_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# Crossings between clk and hclk
# The clocks are asynchronous. Every path between them ends in a synchronizer
# or in data held steady behind one, so it is bounded to one clk period, which
# keeps the skew across a Gray pointer below one write interval, and has no hold check.
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Syndrome words reach ahb_hrdata through the read mux with no hclk register.
# A word is written at least three hclk cycles before the write pointer shows
# it, so the path is bounded to one hclk period less the port's budget.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_ports ahb_hrdata*]
