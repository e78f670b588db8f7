# Gatun-RECT top, functional mode, 125 MHz grade

source /opt/signoff/sdc.tcl

set core_period 8.0
set camera_period 40.0
set ring_period 50.0

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.261 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Camera clock
# The PHY forwards the camera's 25 MHz clock, so the capture domain's clock is
# created on the PHY's output pin and reaches the capture flops through the
# test clock mux. Its data leaves 1.0 to 4.0 ns after the rising edge (the
# PHY's timing view) and is taken on the falling edge, so no exception is
# needed on the PHY's outputs.
create_clock -name cam_clk -period $camera_period [get_pins u_phy/rx_clk]
set_clock_uncertainty -setup 1.2 [get_clocks cam_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cam_clk]

# Ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Test controls
# test_mode is low in functional mode: the clock mux selects the PHY clock,
# the reset synchronizers are in the path and the PHY enable is free.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional mode, so every scan flop takes its data input.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Neighbors' drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Line cache SRAM outputs
# The SRAM views give the read data pins a load limit of 6.4e-14 in a library
# counted in pF, which no wire meets. They are held to 0.064 pF, the end of the
# views' own load tables.
set line_cache [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *]
set_max_capacitance 0.064 [get_pins -of_objects $line_cache -filter "direction == output"]

# South edge: ground points and pixels
set core_edge [at_mean_arrival clk]
set south_inputs [get_ports {gp_valid gp_data[*] pix_ready}]
set south_outputs [get_ports {gp_ready pix_valid pix_data[*]}]
set_input_delay {*}$core_edge -max 3.9 $south_inputs
set_input_delay {*}$core_edge -min 0.0 $south_inputs
set_output_delay {*}$core_edge -max 4.35 $south_outputs
set_output_delay {*}$core_edge -min 0.0 $south_outputs

# North edge: pose stream
set pose_inputs [get_ports {pose_valid pose_data[*] pose_index[*] pose_table}]
set_input_delay {*}$core_edge -max 3.5 $pose_inputs
set_input_delay {*}$core_edge -min 0.0 $pose_inputs
set_output_delay {*}$core_edge -max 4.35 [get_ports pose_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports pose_ready]

# North edge: register ring
set ring_edge [at_mean_arrival ring_clk]
set ring_budget [expr {0.4 * $ring_period}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_edge -max $ring_budget $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
set_output_delay {*}$ring_edge -max $ring_budget $ring_outputs
set_output_delay {*}$ring_edge -min 0.0 $ring_outputs

# Test ports
# Chain 8 holds the capture domain and chain 9 the ring domain, so their ports
# count from those clocks.
set core_test_budget [expr {0.4 * $core_period}]
set core_chains {0 1 2 3 4 5 6 7 10 11}
set core_scan_inputs [get_ports [lmap chain $core_chains {string cat scan_in\[$chain\]}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]]
set core_test_inputs [concat [get_ports {test_mode scan_en}] $core_scan_inputs]
set_input_delay {*}$core_edge -max $core_test_budget $core_test_inputs
set_input_delay {*}$core_edge -min 0.0 $core_test_inputs
set_output_delay {*}$core_edge -max $core_test_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs

set camera_edge [at_mean_arrival cam_clk]
set camera_test_budget [expr {0.4 * $camera_period}]
set_input_delay {*}$camera_edge -max $camera_test_budget [get_ports {scan_in[8]}]
set_input_delay {*}$camera_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$camera_edge -max $camera_test_budget [get_ports {scan_out[8]}]
set_output_delay {*}$camera_edge -min 0.0 [get_ports {scan_out[8]}]

set_input_delay {*}$ring_edge -max $ring_budget [get_ports {scan_in[9]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$ring_edge -max $ring_budget [get_ports {scan_out[9]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[9]}]

# Resets
# Each reset is asserted asynchronously and released through a synchronizer
# in its own domain, so its paths are bounded at one core period and have no
# hold check.
set reset_ports [get_ports {rst_n cam_rst_n ring_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Clock domain crossings
# The three clocks are asynchronous. Every crossing ends on a two-flop
# synchronizer or on data held until a synchronized flag, so each direction is
# bounded at one core period without latency and has no hold check.
foreach {launch capture} {cam_clk clk clk cam_clk ring_clk clk clk ring_clk} {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
