# Gatun-RECT top: antenna guards, global and detailed routing

source [file join [file dirname [info script]] setup.tcl]

top::load 4_cts
set block [ord::get_db_block]

# Antenna guards at the lanes
# The lane's abstract states no antenna areas. A top wire into a lane input
# charges a gate inside the lane that the check can't see, and a top gate
# driven by a lane hangs on metal whose diffusion lies inside the lane. Each
# lane input, and each top gate that a lane drives, gets a diode beside it.
set diode [[ord::get_db] findMaster $antenna_cell]
set guards 0
foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "rect_lane"} {
        continue
    }
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set places {}
        if {[$iterm isInputSignal]} {
            lappend places [$iterm getBBox]
        } else {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [$load getInst] ne $lane} {
                    lappend places [[$load getInst] getBBox]
                }
            }
        }
        foreach box $places {
            set guard [odb::dbInst_create $block $diode "antenna_guard_$guards"]
            [$guard findITerm A] connect $net
            $guard setLocation [$box xMin] [$box yMin]
            $guard setPlacementStatus PLACED
            incr guards
        }
    }
}
puts "route: $guards antenna guards at the lanes"
global_connect
detailed_placement
check_placement -verbose

# Global route
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2 $adjust_metal2
set_global_routing_layer_adjustment Metal3 $adjust_metal3
set_global_routing_layer_adjustment Metal4 $adjust_metal4_spine
set_global_routing_layer_adjustment Metal5 $adjust_metal5

# Metal4 outside the spine
# The spine runs from the east edge of the west SRAM column to the west edge of
# the east one, widened by a gcell on each side to take in the SRAM corners.
set west_edge 0
set east_edge [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_middle [expr {$east_edge / 2.0}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $line_cache_sram} {
        continue
    }
    set box [$inst getBBox]
    set low [ord::dbu_to_microns [$box xMin]]
    set high [ord::dbu_to_microns [$box xMax]]
    if {$low + $high < 2 * $die_middle} {
        set west_edge [expr {max($west_edge, $high)}]
    } else {
        set east_edge [expr {min($east_edge, $low)}]
    }
}
set gcell 7.2
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set die_right [ord::dbu_to_microns [[$block getDieArea] xMax]]
set spine_west [expr {$west_edge - $gcell}]
set spine_east [expr {$east_edge + $gcell}]
puts "route: spine [format {%.1f to %.1f um} $spine_west $spine_east], Metal4 held back $adjust_metal4_spine there and $adjust_metal4 elsewhere"
set_global_routing_region_adjustment [list 0 0 $spine_west $die_top] -layer Metal4 -adjustment $adjust_metal4
set_global_routing_region_adjustment [list $spine_east 0 $die_right $die_top] -layer Metal4 -adjustment $adjust_metal4

set congestion_file [flow::report congestion.rpt]
file delete $congestion_file
global_route -congestion_report_file $congestion_file -congestion_iterations $route_iterations -allow_congestion -verbose
puts "5_1_grt: [top::overflow $congestion_file] gcells over capacity before repair"

# Repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
if {$route_repair_test_mode} {
    unset_case_analysis [get_ports test_mode]
}
repair_design -slew_margin $route_slew_margin
if {$route_repair_test_mode} {
    set_case_analysis 0 [get_ports test_mode]
}
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Antennas on global routes, and fill before the detailed route
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
filler_placement $fill_cells
global_connect

# Final global route
# The route is made again whole after the repairs, antenna cells and fill, so
# that its congestion report and guides hold for what the detailed route sees.
file delete $congestion_file
global_route -congestion_report_file $congestion_file -congestion_iterations $route_iterations -allow_congestion -verbose
set overflow [top::overflow $congestion_file]
estimate_parasitics -global_routing
top::report_stage 5_1_grt
puts "5_1_grt: $overflow gcells over capacity"
write_guides [flow::result 5_1_grt.guide]
write_global_route_segments [flow::result 5_1_grt.segments]
flow::save 5_1_grt
# Gcells over the adjusted capacity stay listed in the congestion report,
# which the route check fails on (DR-2). The detailed route goes on where
# the router finds free tracks on every such edge (GRT-9010), since the
# adjustment only holds tracks back for pin access; its markers then decide.
if {$overflow} {
    puts "route: WARNING the global route is over the adjusted capacity in $overflow gcells; see the route check"
}

# Detailed route
detailed_route -output_drc [flow::report route_drc.rpt] -verbose 1
set markers [detailed_route_num_drvs]
check_antennas -report_file [flow::report antenna.rpt]
set opens [check_wiring]
estimate_parasitics -global_routing
top::report_stage 5_2_route
puts "5_2_route: $markers router markers, $opens wiring faults"
flow::save 5_2_route
