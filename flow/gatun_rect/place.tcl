# Gatun-RECT top: placement, scan stitching and repair

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

flow::load 2_pdn

top::free_scan_enable

# First placement
global_placement -timing_driven -density $place_density

# Scan chains by location
top_scan::stitch [dict values $scan_twins] $scan_band $scan_group_gap

# Placement with the chains
global_placement -timing_driven -incremental -density $place_density

# Fences off
# Repair buffers join no fence, so the fences go before repair, and the fenced
# cells stay where global placement put them.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Spare cells
# They go in after the chains, so that no spare register joins one, and ahead
# of repair and the clock tree, which then build the spare registers' clock.
spares::insert $spare_mix $spare_distance $spare_register_distance $spare_register_reach $spare_channel_distance \
    $spare_allowance $spare_channel_allowance $spare_keepout $spare_channel_gap clk $spare_tie_low $spare_tie_high $spare_tie_fanout
flow::require_constrained spares

# Repair
# Every port gets its own buffer, so that the outside sees one known load and
# driver at each pin.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# Checks and results
global_connect
flow::require_constrained place
flow::require_supplies place
lassign [flow::report_timing place] setup_wns setup_tns
if {$setup_wns < $setup_target} {
    puts [format "place: setup WNS %.3f ns misses the target of %.2f ns" $setup_wns $setup_target]
}
flow::save 3_place
