# rect_lane clock tree and repair

source [file join [file dirname [info script]] setup.tcl]

flow::load_corners 3_place $repair_corners
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Clock tree
# The SRAMs' clock pins are sinks of the register tree, so they are clocked with the
# flops that feed their inputs and take their outputs.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# Constraints against the tree
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# Repair
limit_sram_outputs
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# Checks and results
flow::require_constrained cts
flow::report_corners 4_cts $repair_corners
flow::report_clock 4_cts $repair_corners
flow::report_port_skew 4_cts $repair_corners $port_skew_limit \
    [list $sram_master {*}$clock_gates] $untimed_ports
flow::save 4_cts
