# rect_lane floorplan

source [file join [file dirname [info script]] setup.tcl]

flow::read_views
read_verilog [flow::result 1_synth.v]
link_design $design
flow::read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Outline
# The die's height is the strip's. The core's width holds the cells, counted as after the
# scan swap and grown by what repair and the clock tree add, and the SRAMs, at the target
# utilization, and never less than the SRAM row.
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_twins $master]} {
        set twin [$db findMaster [dict get $scan_twins $master]]
        set plain [$inst getMaster]
        set scan_area [expr {$scan_area + [um [$twin getWidth]] * [um [$twin getHeight]] \
            - [um [$plain getWidth]] * [um [$plain getHeight]]}]
    }
}
set cells [expr {[flow::cell_area] + $scan_area}]
set macros [flow::macro_area]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set sram_width [um [[$db findMaster $sram_master] getWidth]]
set sram_height [um [[$db findMaster $sram_master] getHeight]]
set sram_row [expr {[llength $srams] * $sram_width + ([llength $srams] - 1) * $sram_gap + $sram_halo}]

foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set margin_x [expr {$site_width * ceil($core_margin / $site_width)}]
set margin_y [expr {$row_height * ceil($core_margin / $row_height)}]
set rows [expr {int(floor(($die_height - $margin_y - $core_margin) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {($cells * (1.0 + $area_growth) + $macros) / ($utilization / 100.0) / $core_height}]
set sites [expr {int(ceil(max($core_width, $sram_row) / $site_width))}]

# A netlist a little over the outline's share is placed a little over the target
# utilization, since the lane outline is a goal of its own.
set sites_max [expr {int(floor((double($die_area_max) / $die_height - 2 * $margin_x) / $site_width))}]
if {$sites_max * $site_width < $sram_row} {
    error "floorplan: the SRAM row does not fit the lane outline of $die_area_max um2"
}
if {$sites > $sites_max} {
    puts [format "floorplan: %d sites capped at %d by the lane outline of %.0f um2" $sites $sites_max $die_area_max]
    set sites $sites_max
}
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]

initialize_floorplan -site [$site getName] -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set core [$block getCoreArea]
set die [$block getDieArea]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2 with scan, SRAMs %.0f um2" \
    [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] $cells $macros]

# Tracks
# The rows' grid is 0.48 um across and 0.42 um up, which the stock tracks miss.
lassign $track_pitch pitch_x pitch_y
foreach layer $track_layers {
    make_tracks $layer -x_pitch $pitch_x -y_pitch $pitch_y \
        -x_offset [expr {fmod($margin_x, $pitch_x)}] -y_offset [expr {fmod($margin_y, $pitch_y)}]
}
make_tracks TopMetal1
make_tracks TopMetal2
align_tracks

# SRAMs
# The pose SRAMs lie side by side against the north edge of the core, from its west end.
# Their pins are on the macro's south edge in R0, so they face into the lane.
set x [expr {[um [$core xMin]]}]
set rows_below [expr {int(floor(($core_height - $sram_height) / $row_height))}]
set y [expr {[um [$core yMin]] + $rows_below * $row_height}]
foreach inst $srams {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set x [expr {$site_width * ceil(($x + $sram_width + $sram_gap) / $site_width)}]
}

# The keep-out around the SRAMs has no rows, so no cell or rail lands there.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Pins
# Each interface gets a stretch of the east edge in proportion to its pin count.
set ports {}
dict for {group patterns} $pin_groups {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    dict set ports $group $names
}
set placed [llength [lsort -unique [concat {*}[dict values $ports]]]]
if {$placed != [llength [get_ports *]]} {
    error "floorplan: [expr {[llength [get_ports *]] - $placed}] ports are in no pin group"
}
set edge_top [expr {[um [$die yMax]] - $pin_corner_keepout}]
set edge_length [expr {$edge_top - [um [$die yMin]] - $pin_corner_keepout}]
dict for {group names} $ports {
    set span [expr {$edge_length * [llength $names] / double($placed)}]
    set region [format "right:%.2f-%.2f" [expr {$edge_top - $span}] $edge_top]
    set_io_pin_constraint -region $region -pin_names $names
    set_io_pin_constraint -group -order -pin_names [lsort -dictionary $names]
    set edge_top [expr {$edge_top - $span}]
}
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

# Scan flops
scan::swap_flops $scan_twins $scan_enable $clock_gates

flow::save 2_floorplan
puts [format "floorplan: utilization %.1f%% before repair" [flow::utilization]]
