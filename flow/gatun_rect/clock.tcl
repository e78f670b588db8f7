# Gatun-RECT top: clock trees and repair at both corners

source [file join [file dirname [info script]] setup.tcl]

top::load 3_place 0
estimate_parasitics -placement

# Trees
# The lanes' clock pins are sinks with the insertion delay of their timing
# views, so the tree drives them early by that much and a lane's port
# registers line up with the top's registers on the other side of the port.
clock_tree_synthesis -max_skew $cts_max_skew -apply_ndr $cts_ndr
set_propagated_clock [all_clocks]

# Port budgets after the tree
set ::clock_tree_built 1
read_sdc $sdc
top::free_scan_enable
set_propagated_clock [all_clocks]

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Checks and results
global_connect
flow::require_constrained cts
flow::require_supplies cts
top::report_stage 4_cts
flow::save 4_cts
