# rect_lane placement

source [file join [file dirname [info script]] setup.tcl]

flow::load 2_pdn
set_routing_layers -signal $signal_layers

# Global placement
global_placement -timing_driven -density $place_density
flow::report_timing 3_1_global
flow::save 3_1_global

# Scan chains
scan::stitch [dict values $scan_twins] $scan_chains $scan_band scan_in scan_out
flow::require_constrained scan
flow::save 3_2_scan

# Spare cells
# They go in after the chains, so that no spare register joins one, and ahead
# of repair and the clock tree, which then build the spare registers' clock.
spares::insert $spare_mix $spare_distance $spare_register_distance $spare_register_reach $spare_channel_distance \
    $spare_allowance $spare_channel_allowance $spare_keepout $spare_channel_gap clk $spare_tie_low $spare_tie_high $spare_tie_fanout
flow::require_constrained spares
flow::save 3_2_spares

# Repair
# Every port gets its own buffer, and repair builds the trees of the high-fanout nets
# (scan_en and rst_n) under the fanout limit of 8.
estimate_parasitics -placement
buffer_ports -inputs -outputs
set_max_transition $repair_max_slew [current_design]
limit_sram_outputs
repair_design
flow::report_timing 3_3_repair
flow::save 3_3_repair

# Detailed placement
detailed_placement
improve_placement
check_placement
flow::report_timing 3_place
flow::save 3_place
write_verilog [flow::result 3_place.v]
