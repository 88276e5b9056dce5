# Silkworm-ICE fast grade: constraints shared by the modes

# The mode file sets silkworm_mode (func, shift or layout) before it sources this one.
source /opt/signoff/sdc.tcl

# Clocks
set config_period 10000.0
if {$silkworm_mode eq "shift"} {
  set core_period 10000.0
} else {
  set core_period 904.22
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period $config_period [get_ports cfg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
if {$silkworm_mode eq "func"} {
  # Hold both scan controls low, since functional mode never shifts or bypasses a clock gate.
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
} elseif {$silkworm_mode eq "shift"} {
  # Hold both scan controls high, since every chain shifts and every clock gate is open in this mode.
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the macros by 10%, because their Liberty holds only a typical view.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Port groups
set core_edge [at_mean_arrival clk]
set config_edge [at_mean_arrival cfg_clk]
set srs_inputs [get_ports {srs_tdata[*] srs_tvalid srs_tlast srs_tuser[*]}]
set est_inputs [get_ports {est_tdata[*] est_tvalid est_tlast est_tuser[*]}]
set wht_outputs [get_ports {wht_tdata[*] wht_tvalid wht_tlast wht_tuser[*]}]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set config_scan_input [get_ports {scan_in[7]}]
set config_scan_output [get_ports {scan_out[7]}]

if {$silkworm_mode ne "shift"} {
  # SRS stream
  set_input_delay {*}$core_edge -max 460 $srs_inputs
  set_input_delay {*}$core_edge -min 0 $srs_inputs
  set_output_delay {*}$core_edge -max 460 [get_ports srs_tready]
  set_output_delay {*}$core_edge -min 0 [get_ports srs_tready]

  # Estimate stream
  set_input_delay {*}$core_edge -max 550 $est_inputs
  set_input_delay {*}$core_edge -min 0 $est_inputs
  set_output_delay {*}$core_edge -max 550 [get_ports est_tready]
  set_output_delay {*}$core_edge -min 0 [get_ports est_tready]

  # Whitened stream
  set_output_delay {*}$core_edge -max 410 $wht_outputs
  set_output_delay {*}$core_edge -min 0 $wht_outputs
  set_input_delay {*}$core_edge -max 410 [get_ports wht_tready]
  set_input_delay {*}$core_edge -min 0 [get_ports wht_tready]

  # Register port
  set_input_delay {*}$config_edge -max 5000 $reg_inputs
  set_input_delay {*}$config_edge -min 0 $reg_inputs
  set_output_delay {*}$config_edge -max 5000 $reg_outputs
  set_output_delay {*}$config_edge -min 0 $reg_outputs
}

# Crossings between the clocks
# Bound the register bridge's crossings to one core period, since the handshake and its synchronizers give the held data two core cycles.
set_max_delay -ignore_clock_latency 904.22 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay -ignore_clock_latency 904.22 -from [get_clocks cfg_clk] -to [get_clocks clk]
# Drop hold between the clocks, because they are asynchronous and each crossing ends in a synchronizer or held data.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Asynchronous resets
# Bound each reset to its synchronizer to one core period, since the pin is asynchronous and only its three flops see it.
set_max_delay -ignore_clock_latency 904.22 -from [get_ports {rst_n cfg_rst_n}]
# Drop hold from the resets, because the synchronizers release them on their own clock.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
