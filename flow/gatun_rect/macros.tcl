# Gatun-RECT top: lanes, line cache SRAMs and the camera PHY

set block [ord::get_db_block]
set middle [expr {$die_height / 2.0}]

proc on_grid {value} {
    expr {round($value / 0.005) * 0.005}
}

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "macros: no instance of $master"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Lanes
# Lane n sits in column n div 2 (west, east) and row n mod 2 (north, south).
# Lane 1 is mirrored top to bottom, lane 2 side to side and lane 3 both ways,
# which turns every lane's pin edge toward the spine and its SRAMs outward.
set lane_x [list $phy_column [expr {$die_width - $east_margin - $lane_width}]]
set lane_y [list [expr {$middle + $lane_channel / 2.0}] [expr {$middle - $lane_channel / 2.0 - $lane_height}]]
set lane_orient {R0 MX MY R180}
foreach inst [instances_of rect_lane] {
    if {![regexp {u_lane(\d)$} [$inst getName] -> lane]} {
        error "macros: lane [$inst getName] has no number"
    }
    set x [on_grid [lindex $lane_x [expr {$lane / 2}]]]
    set y [on_grid [lindex $lane_y [expr {$lane % 2}]]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $lane_orient $lane] -exact
}

# Line cache
# Each row group's even and odd banks form a facing pair: the lower bank is
# mirrored so that both pin edges face the pair's channel. Row groups 0 and 1
# go in the west column, 2 and 3 in the east, north first.
set pairs {}
foreach inst [instances_of $line_cache_sram] {
    dict lappend pairs [regsub {u_(even|odd)} [$inst getName] {}] $inst
}
set pair_height [expr {2 * $sram_height + $pair_channel}]
set column_x [list \
    [expr {$phy_column + $lane_width + $sram_gap}] \
    [expr {$die_width - $east_margin - $lane_width - $sram_gap - $sram_width}]]
set pair_y [list [expr {$die_height - $edge_margin - $pair_height}] $edge_margin]

# Gcells at the SRAMs' edges
# Where the settings give sram_edge_open, each column moves away from the spine
# and each pair toward the strip's middle, by the least that leaves every gcell
# cut by an SRAM edge at least that much of its width open beside the SRAM. A
# gcell left a sliver of its tracks takes the wires of a whole one. The columns'
# places must also leave the TopMetal1 straps of the power grid, whose offset
# the grid fits to the SRAM sides, a strap's width from every side.
if {[info exists sram_edge_open]} {
    proc edge_room {edge sram_after} {
        set offset [expr {fmod($edge, $::route_gcell)}]
        if {$offset < 0.001 || $offset > $::route_gcell - 0.001} {
            return $::route_gcell
        }
        expr {$sram_after ? $offset : $::route_gcell - $offset}
    }
    proc edges_open {start edges} {
        foreach {edge sram_after} $edges {
            if {[edge_room [expr {$start + $edge}] $sram_after] < $::sram_edge_open} {
                return 0
            }
        }
        return 1
    }
    # Middles of the first count stretches of places, one way from start, where
    # every edge keeps sram_edge_open
    proc open_places {start edges direction count} {
        set places {}
        set first ""
        for {set step 0} {[llength $places] < $count && $step * 0.005 < 4 * $::route_gcell} {incr step} {
            set at [expr {$start + $direction * $step * 0.005}]
            if {[edges_open $at $edges]} {
                if {$first eq ""} {
                    set first $at
                }
            } elseif {$first ne ""} {
                lappend places [on_grid [expr {($first + $at - $direction * 0.005) / 2.0}]]
                set first ""
            }
        }
        if {![llength $places]} {
            error "macros: no place within four gcells of $start leaves every SRAM edge $::sram_edge_open um of its gcell"
        }
        return $places
    }
    # Clearance of the best TopMetal1 strap offset from the given sides, as the power grid fits it
    proc strap_clearance {sides} {
        set step [expr {$::top1_pitch / 2.0}]
        set best -1.0
        for {set index 0} {$index < round($step / 0.01)} {incr index} {
            set offset [expr {$index * 0.01}]
            set clearance $step
            foreach side $sides {
                set apart [expr {fmod($side - $offset + 1000.0 * $step, $step)}]
                set clearance [expr {min($clearance, $apart, $step - $apart)}]
            }
            set best [expr {max($best, $clearance)}]
        }
        return $best
    }
    set column_edges [list 0.0 1 $sram_width 0]
    set pair_edges [list 0.0 1 $sram_height 0 [expr {$sram_height + $pair_channel}] 1 $pair_height 0]
    set chosen {}
    foreach west [open_places [lindex $column_x 0] $column_edges -1 3] {
        foreach east [open_places [lindex $column_x 1] $column_edges 1 3] {
            set clearance [strap_clearance [list $west [expr {$west + $sram_width}] $east [expr {$east + $sram_width}]]]
            set moved [expr {abs($west - [lindex $column_x 0]) + abs($east - [lindex $column_x 1])}]
            if {$clearance >= $top1_width && (![llength $chosen] || $moved < [lindex $chosen 0])} {
                set chosen [list $moved $west $east $clearance]
            }
        }
    }
    if {![llength $chosen]} {
        error "macros: no places of the SRAM columns within three stretches keep the TopMetal1 straps $top1_width um from their sides"
    }
    set column_x [lrange $chosen 1 2]
    set pair_y [list \
        [lindex [open_places [lindex $pair_y 0] $pair_edges -1 1] 0] \
        [lindex [open_places [lindex $pair_y 1] $pair_edges 1 1] 0]]
    puts [format "macros: SRAM columns at x = %.3f and %.3f um, pairs at y = %.3f and %.3f um, every edge %.1f um or more into its %.1f um gcell, TopMetal1 straps %.2f um from the sides" \
        {*}$column_x {*}$pair_y $sram_edge_open $route_gcell [lindex $chosen 3]]
}

set group 0
foreach key [lsort -dictionary [dict keys $pairs]] {
    set banks [dict get $pairs $key]
    if {[llength $banks] != 2} {
        error "macros: row group $key has [llength $banks] banks"
    }
    set x [on_grid [lindex $column_x [expr {$group / 2}]]]
    set y [on_grid [lindex $pair_y [expr {$group % 2}]]]
    place_macro -macro_name [[lindex $banks 0] getName] -location [list $x $y] -orientation MX -exact
    place_macro -macro_name [[lindex $banks 1] getName] -location [list $x [on_grid [expr {$y + $sram_height + $pair_channel}]]] -orientation R0 -exact
    incr group
}
set spine_x [expr {[lindex $column_x 0] + $sram_width}]
set spine_gap [expr {[lindex $column_x 1] - $spine_x}]
puts [format "macros: spine %.2f um wide from x = %.2f, pair channels %.2f um" $spine_gap $spine_x $pair_channel]

# Camera PHY
# The PHY sits against the west edge, centered on the channel between lanes 0
# and 1, with its keep-out as a hard placement blockage. Its origin goes on a
# multiple of 3.36 um, which keeps its Metal3 pins on both the 0.42 and the
# 0.48 um grid.
set phy [lindex [instances_of cam_phy] 0]
set phy_y [on_grid [expr {round(($middle - $phy_height / 2.0) / $phy_pin_grid) * $phy_pin_grid}]]
place_macro -macro_name [$phy getName] -location [list 0 $phy_y] -orientation R0 -exact
create_blockage -region [list 0 [expr {$phy_y - $phy_keepout}] \
    [expr {$phy_width + $phy_keepout}] [expr {$phy_y + $phy_height + $phy_keepout}]]

# West column and lane channel
# Capture, packer, FIFO, the capture clears and the row writer's front end are
# fenced into the west column beside the PHY, and the writer's second register
# stage into the middle half of the channel between lanes 0 and 1, so that it
# splits the way to the spine. The placer ignores softer guides. The fences
# hold for global placement only, so that repair can put buffers inside them.
# Synthesis names only registers and instances, so the logic that feeds
# nothing but held cells joins them too, pass by pass back from their inputs.
proc hold_in_region {name box patterns} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set held {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                dict set held $inst 1
                break
            }
        }
    }
    if {![dict size $held]} {
        error "macros: no cells for region $name"
    }
    set named [dict size $held]
    set added 1
    while {$added} {
        set added 0
        foreach inst [$block getInsts] {
            if {[dict exists $held $inst] || [[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
                continue
            }
            set loads 0
            set outside 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                if {[llength [[$iterm getNet] getBTerms]]} {
                    incr outside
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        incr loads
                        if {![dict exists $held [$load getInst]]} {
                            incr outside
                        }
                    }
                }
            }
            if {$loads && !$outside} {
                dict set held $inst 1
                incr added
            }
        }
    }
    foreach inst [dict keys $held] {
        $group addInst $inst
    }
    puts "macros: [dict size $held] cells held in $name, $named of them by name"
}
hold_in_region west_column [list 0 0 $phy_column $die_height] $west_column_cells
set channel_box [list \
    [expr {$phy_column + $lane_width / 4.0}] [expr {[lindex $lane_y 1] + $lane_height}] \
    [expr {$phy_column + 3.0 * $lane_width / 4.0}] [lindex $lane_y 0]]
hold_in_region writer_channel $channel_box $channel_cells

# Lane reset stages
# Each lane's rst_n is driven by its reset stage's test multiplexer, fed by the
# stage's register. Both are fenced in a small box in the corridor beside the
# lane's pin, so the long wire runs from the core synchronizer to the register.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
foreach lane {0 1 2 3} {
    set pin [$block findITerm u_lane$lane/rst_n]
    set mux [driver_of [$pin getNet]]
    set stage {}
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [driver_of [$iterm getNet]]
        if {$driver ne "NULL" && [string match "*u_stage.held_n*" [$driver getName]]} {
            lappend stage $driver
        }
    }
    if {[llength $stage] != 1} {
        error "macros: u_lane$lane/rst_n is not driven through its reset stage"
    }

    set box [$pin getBBox]
    set y [expr {[ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $reset_stage_box / 2.0}]
    if {$lane < 2} {
        set x [expr {[ord::dbu_to_microns [$box xMax]] + $reset_stage_gap}]
    } else {
        set x [expr {[ord::dbu_to_microns [$box xMin]] - $reset_stage_gap - $reset_stage_box}]
    }
    set region [odb::dbRegion_create $block lane${lane}_reset]
    odb::dbBox_create $region {*}[lmap value [list $x $y [expr {$x + $reset_stage_box}] [expr {$y + $reset_stage_box}]] {
        ord::microns_to_dbu $value
    }]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region lane${lane}_reset]
    $group addInst $mux
    $group addInst [lindex $stage 0]
    puts [format "macros: lane %d reset stage held at (%.1f, %.1f) um" $lane $x $y]
}

# Lanes' cam_stopped register
# Where the settings give stop_register_box, the register that drives the four
# lanes' cam_stopped pins stands in a box that wide at the middle of the four
# pins, so that its four wires are about equally long.
if {[info exists stop_register_box]} {
    # The register keeps its set value by an inverted output, so an inverter
    # or a buffer may stand between it and the pins; they go in the box too.
    set net [[$block findITerm u_lane0/cam_stopped] getNet]
    set held {}
    set register [driver_of $net]
    while {$register ne "NULL" && ![string match "*lane_cam_stopped*" [$register getName]]} {
        set inputs {}
        foreach iterm [$register getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {[llength $inputs] != 1 || [llength $held] > 3} {
            set register NULL
            break
        }
        lappend held $register
        set register [driver_of [lindex $inputs 0]]
    }
    if {$register eq "NULL"} {
        error "macros: u_lane0/cam_stopped is not driven by the pose broadcast's register"
    }
    lappend held $register
    set sum_x 0.0
    set sum_y 0.0
    foreach lane {0 1 2 3} {
        set pin [$block findITerm u_lane$lane/cam_stopped]
        if {[$pin getNet] ne $net} {
            error "macros: u_lane$lane/cam_stopped is not on the net of u_lane0/cam_stopped"
        }
        set box [$pin getBBox]
        set sum_x [expr {$sum_x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set sum_y [expr {$sum_y + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    }
    set x [expr {$sum_x / 4.0 - $stop_register_box / 2.0}]
    set y [expr {$sum_y / 4.0 - $stop_register_box / 2.0}]
    set region [odb::dbRegion_create $block stop_register]
    odb::dbBox_create $region {*}[lmap value [list $x $y [expr {$x + $stop_register_box}] [expr {$y + $stop_register_box}]] {
        ord::microns_to_dbu $value
    }]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region stop_register]
    foreach inst $held {
        $group addInst $inst
    }
    puts [format "macros: %s and %d cells after it held at (%.1f, %.1f) um" [$register getName] [expr {[llength $held] - 1}] $x $y]
}

# Rows
# Rows stop ten sites short of every macro's sides and one row short of its
# top and bottom, where the grid's rails would have no strap to reach. With two
# sites, cells beside the SRAMs broke the kit's well spacing to the SRAMs'
# buried layer and wells (NBL.c, NBL.d, NW.b1) along every side.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
cut_rows -halo_width_x 4.80 -halo_width_y 3.78
