# rect_lane, functional mode, 125 MHz grade

set period 8.0

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.261 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# Functional mode holds scan_en and test_mode low, as the top does outside test.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Neighbors
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
# Every lane port is registered beside its pin, so half the period stays on each side.
# rst_n comes from the lane's reset stage in the top, a register that releases it on an
# edge of clk, so it takes a budget too and its recovery and removal are timed.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half [expr {$period / 2.0}]
set_input_delay {*}$outside -max $half $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $half [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# The top's wires to the far lanes need more than half the period on the buses that it
# sends to all four lanes across the strip, on the fetch request and return, which run
# between the lane and the spine, and on the scan ports, which run to the north edge.
# At 8.0 ns the 115 MHz shares left the lane 0.14 ns on the camera model inputs and the
# top 0.11 ns on the scan outputs, so four shares were set again to split each path's
# slack evenly between the sides in flat timing (R16). With the spare cells the top's
# side of the scan outputs came out 0.023 ns over its 76%, and the same rule gave 81%
# (R18).
set_input_delay {*}$outside -max [expr {0.72 * $period}] [get_ports -filter "direction == input" pose_*]
set_input_delay {*}$outside -max [expr {0.68 * $period}] [get_ports cfg_*]
set_input_delay {*}$outside -max [expr {0.70 * $period}] [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -max [expr {0.60 * $period}] [get_ports {strip_restart cam_stopped}]
set_input_delay {*}$outside -max [expr {0.66 * $period}] [get_ports fetch_rsp_*]
set_output_delay {*}$outside -max [expr {0.70 * $period}] [get_ports -filter "direction == output" fetch_req_*]
set_output_delay {*}$outside -max [expr {0.81 * $period}] [get_ports scan_out*]

# Design rules
set_max_fanout 8 [current_design]

# Pose SRAM outputs
# The SRAM views give the read data pins a load limit of 6.4e-14 in a library counted
# in pF, which no wire meets. They are held to 0.064 pF, the end of the views' own
# load tables.
set pose_tables [get_cells -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist" *]
set_max_capacitance 0.064 [get_pins -of_objects $pose_tables -filter "direction == output"]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
