# rect_lane routing

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
flow::load_corners 4_cts $repair_corners
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
# The router leaves the report of an earlier run in place when it finds no congestion.
set congestion [flow::report 5_1_congestion.rpt]
file delete $congestion
global_route -congestion_report_file $congestion
estimate_parasitics -global_routing
flow::report_corners 5_1_global $repair_corners
flow::save 5_1_global

# Antennas and repair on the global routes
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_antennas -report_file [flow::report 5_2_antennas.rpt]
flow::report_corners 5_2_repair $repair_corners

# Fill
# Fill goes in before detailed routing, so that the router sees the rows as they
# will be taped out.
filler_placement $fill_cells
global_connect
check_placement

# Detailed route
detailed_route -output_drc [flow::report 5_3_route_drc.rpt] -verbose 1
set violations [finish_route]
set antennas [check_antennas -report_file [flow::report 5_3_antennas.rpt]]
puts "5_route: $violations router violations, $antennas antenna violations"
if {$violations || $antennas} {
    error "route: the layout breaks the rules"
}
flow::require_supplies route
flow::save 5_route
