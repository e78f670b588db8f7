# Gatun-RECT top, scan shift at 25 MHz, 125 MHz grade

source /opt/signoff/sdc.tcl

set shift_period 40.0
set core_period 8.0

# Core clock
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Camera clock
# The PHY is held disabled in test mode and the capture flops shift on clk, but
# the PHY's clock pin still gets its clock, so that its outputs stay timed as a
# bounded crossing into the capture flops.
create_clock -name cam_clk -period $shift_period [get_pins u_phy/rx_clk]
set_clock_uncertainty -setup 1.2 [get_clocks cam_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cam_clk]

# Ring clock
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Test controls
# test_mode is high in every test mode: the clock mux gives the capture domain
# clk in place of the PHY clock, the reset synchronizers are bypassed so that
# the reset ports reach the flops, and the PHY enable pin is held at 0.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is high for the whole shift, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The resets are held released for the whole shift, or the chains would be
# cleared as they shift. They act only in capture, which is not a timed mode.
set_case_analysis 1 [get_ports {rst_n cam_rst_n ring_rst_n}]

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

# Ports on the core clock
# The capture domain shifts on clk in test mode, so chain 8 and cam_rst_n
# count from clk as well.
set shift_budget [expr {0.4 * $shift_period}]
set core_edge [at_mean_arrival clk]
set core_chains {0 1 2 3 4 5 6 7 8 10 11}
set core_inputs [get_ports {rst_n cam_rst_n gp_valid gp_data[*] pix_ready
                            pose_valid pose_data[*] pose_index[*] pose_table
                            test_mode scan_en}]
set core_inputs [concat $core_inputs [get_ports [lmap chain $core_chains {string cat scan_in\[$chain\]}]]]
set core_outputs [get_ports {gp_ready pix_valid pix_data[*] pose_ready}]
set core_outputs [concat $core_outputs [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]]]
set_input_delay {*}$core_edge -max $shift_budget $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max $shift_budget $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# Ports on the ring clock
set ring_edge [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[9]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[9]}]
set_input_delay {*}$ring_edge -max $shift_budget $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
set_output_delay {*}$ring_edge -max $shift_budget $ring_outputs
set_output_delay {*}$ring_edge -min 0.0 $ring_outputs

# Clock domain crossings
# The clocks stay asynchronous in shift. Crossings end on synchronizers or on
# data held until a synchronized flag, so each direction is bounded at one
# core period without latency and has no hold check.
foreach {launch capture} {cam_clk clk ring_clk clk clk ring_clk} {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
