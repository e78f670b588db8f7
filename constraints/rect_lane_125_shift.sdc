# rect_lane, scan shift, 125 MHz grade

set period 40.0

# Shift clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# Shift holds scan_en and test_mode high, as the tester does for every shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Neighbors
set inputs [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
# The top's scan ports take 40% of the shift period, so half the period on each side
# of a lane port leaves the top a tenth of it for wire.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half [expr {$period / 2.0}]
set_input_delay {*}$outside -max $half $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $half [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# Asynchronous reset
# In test mode the top's reset synchronizer and the lane's reset stage are bypassed, so
# rst_n comes straight from the tester and is asynchronous here. It keeps one core period and no hold check.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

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
