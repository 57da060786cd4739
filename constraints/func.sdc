# Functional mode of aec (ps, fF)

# Clocks
# The 800 MHz grade by default. The 900 MHz grade's flow and sign-off give its periods in the environment.
set core_period 1250
set config_period 2500
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
    set config_period $::env(CONFIG_PERIOD_PS)
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period $config_period [get_ports cfg_clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 80 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Test controls
# Scan is off in functional mode, so the flops take their D inputs and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The resets come from the synchronizers, not straight from the ports, outside test mode.
set_case_analysis 0 [get_ports test_mode]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set config_clock [at_mean_arrival cfg_clk]

# Syntax link (north)
set syntax_in [get_ports syn_* -filter "direction == input"]
set syntax_out [get_ports syn_* -filter "direction == output"]
set_input_delay {*}$core_clock -max 500 $syntax_in
set_input_delay {*}$core_clock -min 0 $syntax_in
set_output_delay {*}$core_clock -max 500 $syntax_out
set_output_delay {*}$core_clock -min 0 $syntax_out

# Bitstream link (south)
set bitstream_in [get_ports bs_* -filter "direction == input"]
set bitstream_out [get_ports bs_* -filter "direction == output"]
set_input_delay {*}$core_clock -max 560 $bitstream_in
set_input_delay {*}$core_clock -min 0 $bitstream_in
set_output_delay {*}$core_clock -max 560 $bitstream_out
set_output_delay {*}$core_clock -min 0 $bitstream_out

# AXI4-Lite (west)
set config_in [get_ports axi_* -filter "direction == input"]
set config_out [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$config_clock -max 1250 $config_in
set_input_delay {*}$config_clock -min 0 $config_in
set_output_delay {*}$config_clock -max 1250 $config_out
set_output_delay {*}$config_clock -min 0 $config_out

# Scan data (west)
# The chains still reach scan_out and the SI pins in this mode. We give them a quarter of their clock's period, as in
# shift. Chain 15 runs in cfg_clk and the others in clk.
set core_scan_budget [expr {$core_period / 4}]
set config_scan_budget [expr {$config_period / 4}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$config_clock -max $config_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$config_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$config_clock -max $config_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$config_clock -min 0 [get_ports {scan_out[15]}]

# Resets (west)
# rst_n has no timing relation to clk and is sampled only by its three-stage synchronizer. The input delay of 0
# only makes the path timed. The bound is one period for the whole wire to the first stage, with no hold check.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n likewise reaches only its own synchronizer in cfg_clk.
set_input_delay {*}$config_clock 0 [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency $config_period -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
