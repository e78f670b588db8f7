# Gatun-RECT top: floorplan, macros, pins and scan swap

source [file join [file dirname [info script]] setup.tcl]

# Design
flow::read_views
read_verilog $netlist
link_design $top
flow::read_constraints

# Outline from the lane, the SRAM and the PHY
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "floorplan: no view of $name"
    }
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [master_size rect_lane] lane_width lane_height
lassign [master_size $line_cache_sram] sram_width sram_height
lassign [master_size cam_phy] phy_width phy_height

set center_width [expr {2 * $sram_width + $spine_width + 2 * $sram_gap}]
set die_width [expr {$phy_column + 2 * $lane_width + $center_width + $east_margin}]
set die_height [expr {2 * $edge_margin + 2 * $lane_height + $lane_channel}]

# Whole sites across and whole rows up. The core stays a row inside the north
# and south edges, so that the rails and the grid's vias there end inside the
# die, and meets the west edge, where the PHY stands.
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} {
        set site [$lib findSite CoreSite]
    }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]
set inset [expr {ceil($core_inset / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $inset $die_width [expr {$die_height - $inset}]]
puts [format "floorplan: die %.2f x %.2f um, center %.2f um, lanes %.2f x %.2f um" \
    $die_width $die_height $center_width $lane_width $lane_height]

# Routing tracks
# Metal1 to Metal5 follow the cells' grid (0.48 across, 0.42 up); the kit's
# own tracks miss it and slow the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $signal_layers

# Scan flops
# The swap makes every flop anew, so it comes before the macros' fences take
# their members.
scan::swap_flops $scan_twins scan_en $clock_gate_cells

source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]

flow::save 2_floorplan
