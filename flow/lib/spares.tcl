# Spare cell clusters for metal-only changes

namespace eval spares {}

proc spares::um {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc spares::dbu {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Centers of the pins, beside which repair puts the ports' buffers
proc spares::pins {} {
    set points {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set box [$bterm getBBox]
        if {[$box dx] || [$box dy]} {
            lappend points [spares::um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [spares::um [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $points
}

# Centers of the placed standard cells, which are the function's cells at this stage
proc spares::function_cells {} {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced] || [string match spare_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        lappend points [spares::um [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [spares::um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

# Macros and hard placement blockages grown by the halo, and any boxes given
proc spares::keepouts {halo boxes} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[spares::um [$box xMin]] - $halo}] [expr {[spares::um [$box yMin]] - $halo}] \
                [expr {[spares::um [$box xMax]] + $halo}] [expr {[spares::um [$box yMax]] + $halo}]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend boxes [list [expr {[spares::um [$box xMin]] - $halo}] [expr {[spares::um [$box yMin]] - $halo}] \
                [expr {[spares::um [$box xMax]] + $halo}] [expr {[spares::um [$box yMax]] + $halo}]]
        }
    }
    return $boxes
}

# Channels: gaps of at most widest um between two macros of one kind that face
# each other, or between a macro and the die's edge
proc spares::channels {widest} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict lappend boxes [[$inst getMaster] getName] [list [spares::um [$box xMin]] [spares::um [$box yMin]] \
                [spares::um [$box xMax]] [spares::um [$box yMax]]]
        }
    }
    set found {}
    dict for {master list} $boxes {
        foreach a $list {
            lassign $a ax0 ay0 ax1 ay1
            foreach b $list {
                lassign $b bx0 by0 bx1 by1
                if {$by0 - $ay1 > 0 && $by0 - $ay1 <= $widest && min($ax1, $bx1) > max($ax0, $bx0)} {
                    lappend found [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
                }
                if {$bx0 - $ax1 > 0 && $bx0 - $ax1 <= $widest && min($ay1, $by1) > max($ay0, $by0)} {
                    lappend found [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
                }
            }
        }
    }
    set die [[ord::get_db_block] getDieArea]
    lassign [list [spares::um [$die xMin]] [spares::um [$die yMin]] [spares::um [$die xMax]] [spares::um [$die yMax]]] \
        die_x0 die_y0 die_x1 die_y1
    dict for {master list} $boxes {
        foreach a $list {
            lassign $a x0 y0 x1 y1
            if {$y0 - $die_y0 > 0 && $y0 - $die_y0 <= $widest} {
                lappend found [list $x0 $die_y0 $x1 $y0]
            }
            if {$die_y1 - $y1 > 0 && $die_y1 - $y1 <= $widest} {
                lappend found [list $x0 $y1 $x1 $die_y1]
            }
            if {$x0 - $die_x0 > 0 && $x0 - $die_x0 <= $widest} {
                lappend found [list $die_x0 $y0 $x0 $y1]
            }
            if {$die_x1 - $x1 > 0 && $die_x1 - $x1 <= $widest} {
                lappend found [list $x1 $y0 $die_x1 $y1]
            }
        }
    }
    return $found
}

proc spares::free {x y keepouts core} {
    lassign $core core_x0 core_y0 core_x1 core_y1
    if {$x < $core_x0 || $x > $core_x1 || $y < $core_y0 || $y > $core_y1} {
        return 0
    }
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}

# The nearest free point, searched on squares of growing size in 5 um steps up
# to 1.5 mm, or none
proc spares::legal {x y keepouts core} {
    if {[spares::free $x $y $keepouts $core]} {
        return [list $x $y]
    }
    set step 5.0
    for {set ring 1} {$ring <= 300} {incr ring} {
        set choices {}
        for {set k -$ring} {$k <= $ring} {incr k} {
            foreach {dx dy} [list $k -$ring $k $ring -$ring $k $ring $k] {
                set px [expr {$x + $dx * $step}]
                set py [expr {$y + $dy * $step}]
                if {[spares::free $px $py $keepouts $core]} {
                    lappend choices [list [expr {abs($dx) + abs($dy)}] $px $py]
                }
            }
        }
        if {[llength $choices]} {
            return [lrange [lindex [lsort -integer -index 0 $choices] 0] 1 2]
        }
    }
    return {}
}

proc spares::reaches {x y radius points} {
    foreach {px py} $points {
        if {abs($px - $x) + abs($py - $y) <= $radius} {
            return 1
        }
    }
    return 0
}

proc spares::distance {x y points} {
    set best Inf
    foreach {px py} $points {
        set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
    }
    return $best
}

# Sites added until each cell is within radius of one: the cell farthest from
# every site gets one at the free place nearest to it, unless none is in reach
proc spares::cover {cells radius sites keepouts core} {
    set open {}
    foreach {x y} $cells {
        set reach [spares::distance $x $y $sites]
        if {$reach > $radius} {
            lappend open [list $reach $x $y]
        }
    }
    set stranded 0
    while {[llength $open]} {
        set open [lsort -real -decreasing -index 0 $open]
        lassign [lindex $open 0] -> x y
        set site [spares::legal $x $y $keepouts $core]
        if {![llength $site] || [spares::distance $x $y $site] > $radius} {
            incr stranded
            set open [lrange $open 1 end]
            continue
        }
        lappend sites {*}$site
        set left {}
        foreach entry $open {
            lassign $entry reach x y
            set reach [expr {min($reach, [spares::distance $x $y $site])}]
            if {$reach > $radius} {
                lappend left [list $reach $x $y]
            }
        }
        set open $left
    }
    return [list $sites $stranded]
}

# Cluster sites that leave every function cell within radius of one
# The sites start on a checkerboard lattice of pitch radius, which covers the
# plane at that Manhattan distance. Sites in a keep-out or with no cell in reach
# are dropped, and the cells left out then get sites of their own. Eight offsets of the lattice are
# tried and the one with the fewest sites is kept.
proc spares::sites {cells radius keepouts core} {
    lassign $core core_x0 core_y0 core_x1 core_y1
    set columns [expr {int(ceil(($core_x1 - $core_x0) / $radius)) + 2}]
    set rows [expr {int(ceil(($core_y1 - $core_y0) / $radius)) + 2}]
    set best {}
    foreach offset_x {0.0 0.25 0.5 0.75} {
        foreach offset_y {0.0 0.5} {
            set sites {}
            for {set i -1} {$i < $columns} {incr i} {
                for {set j -1} {$j < $rows} {incr j} {
                    if {($i + $j) % 2} {
                        continue
                    }
                    set x [expr {$core_x0 + ($i + $offset_x) * $radius}]
                    set y [expr {$core_y0 + ($j + $offset_y) * $radius}]
                    if {[spares::free $x $y $keepouts $core] && [spares::reaches $x $y $radius $cells]} {
                        lappend sites $x $y
                    }
                }
            }
            lassign [spares::cover $cells $radius $sites $keepouts $core] sites stranded
            puts [format "spares: lattice offset (%.2f, %.2f) of %.0f um gives %d sites, %d cells with no free place in reach" \
                $offset_x $offset_y $radius [expr {[llength $sites] / 2}] $stranded]
            if {![llength $best] || [llength $sites] < [llength $best]} {
                set best $sites
            }
        }
    }
    return $best
}

# Centers of the cells whose clock pin is on the core clock net itself: the
# ungated registers, the clock gates and the SRAMs
proc spares::clock_sinks {clock_net} {
    set points {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend points [spares::um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [spares::um [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $points
}

# The sites that get a register. With a reach, each site within that reach of
# a register, clock gate or SRAM already on the core clock gets one, so that
# the tree builder hangs the spare register on an existing leaf. Without, each
# function cell left farther than radius from every such site, farthest first,
# gives one to a site within radius of it, the one nearest to such a sink. A
# lone register far from the others made the lane's tree two levels deeper
# and its clock 20% dearer (R18).
proc spares::register_sites {cells sites radius sinks reach} {
    if {$reach > 0} {
        set chosen {}
        foreach {x y} $sites {
            if {[spares::distance $x $y $sinks] <= $reach} {
                lappend chosen [list $x $y]
            }
        }
        return $chosen
    }
    set chosen {}
    set open {}
    foreach {x y} $cells {
        lappend open [list Inf $x $y]
    }
    while {[llength $open]} {
        set open [lsort -real -decreasing -index 0 $open]
        lassign [lindex $open 0] -> x y
        set best {}
        set nearest Inf
        foreach {sx sy} $sites {
            if {abs($sx - $x) + abs($sy - $y) > $radius} {
                continue
            }
            set reach [spares::distance $sx $sy $sinks]
            if {$reach < $nearest} {
                set nearest $reach
                set best [list $sx $sy]
            }
        }
        if {![llength $best]} {
            set open [lrange $open 1 end]
            continue
        }
        lappend chosen $best
        set left {}
        foreach entry $open {
            lassign $entry reach x y
            set reach [expr {min($reach, [spares::distance $x $y $best])}]
            if {$reach > $radius} {
                lappend left [list $reach $x $y]
            }
        }
        set open $left
    }
    return $chosen
}

# One cluster: the mix side by side in two rows at (x, y), every input on a tie
# cell of its own cluster, no output connected, and the register, where the
# cluster has one, on the core clock.
# Gates, ties and diodes are dont_touch. The flop is not, since the tree
# builder stops on a dont_touch register.
proc spares::cluster {index x y mix with_register clock_net tie_low tie_high tie_fanout} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set prefix [format "spare_%02d" $index]

    set insts {}
    set low_pins {}
    set flops {}
    dict for {role master_name} $mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        if {!$with_register && [$master findMTerm CLK] ne "NULL"} {
            continue
        }
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        lappend insts $inst
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            set pin [$inst findITerm [$mterm getName]]
            if {[$mterm getName] eq "CLK"} {
                $pin connect $clock_net
                lappend flops $inst
            } elseif {[$mterm getName] eq "RESET_B"} {
                set reset_pin $pin
            } else {
                lappend low_pins $pin
            }
        }
    }

    # Ties
    set ties {}
    set nets {}
    set count [expr {int(ceil([llength $low_pins] / double($tie_fanout)))}]
    for {set k 0} {$k < $count} {incr k} {
        set tie [odb::dbInst_create $block [$db findMaster $tie_low] ${prefix}_tie_low_$k]
        set net [odb::dbNet_create $block ${prefix}_low_$k]
        [$tie findITerm L_LO] connect $net
        foreach pin [lrange $low_pins [expr {$k * $tie_fanout}] [expr {($k + 1) * $tie_fanout - 1}]] {
            $pin connect $net
        }
        lappend ties $tie
        lappend nets $net
    }
    if {[llength $flops]} {
        set tie [odb::dbInst_create $block [$db findMaster $tie_high] ${prefix}_tie_high]
        set net [odb::dbNet_create $block ${prefix}_high]
        [$tie findITerm L_HI] connect $net
        $reset_pin connect $net
        lappend ties $tie
        lappend nets $net
    }
    lappend insts {*}$ties

    # Two rows, centered on the site
    set row_height 0.0
    set width 0.0
    foreach inst $insts {
        set width [expr {$width + [spares::um [[$inst getMaster] getWidth]]}]
        set row_height [spares::um [[$inst getMaster] getHeight]]
    }
    set x_start [expr {$x - $width / 4.0}]
    set position $x_start
    set row 0
    foreach inst $insts {
        if {$row == 0 && $position - $x_start >= $width / 2.0} {
            set row 1
            set position $x_start
        }
        $inst setLocation [spares::dbu $position] [spares::dbu [expr {$y + ($row - 0.5) * $row_height}]]
        $inst setPlacementStatus PLACED
        set position [expr {$position + [spares::um [[$inst getMaster] getWidth]]}]
    }

    foreach inst $insts {
        if {$inst ni $flops} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
    foreach net $nets {
        set_dont_touch [get_nets [$net getName]]
    }
    return [llength $insts]
}

# Every cluster of a level
proc spares::insert {mix distance register_distance register_reach channel_distance allowance channel_allowance \
    halo channel_gap clock_port tie_low tie_high tie_fanout} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set margin [expr {$halo / 2.0}]
    set core_box [list [expr {[spares::um [$core xMin]] + $margin}] [expr {[spares::um [$core yMin]] + $margin}] \
        [expr {[spares::um [$core xMax]] - $margin}] [expr {[spares::um [$core yMax]] - $margin}]]
    set clock_net [[$block findBTerm $clock_port] getNet]

    # Cells in a channel are left to the clusters at its ends
    set gaps [spares::channels $channel_gap]
    set cells {}
    set channel_cells {}
    foreach {x y} [spares::function_cells] {
        if {[spares::free $x $y $gaps {-Inf -Inf Inf Inf}]} {
            lappend cells $x $y
        } else {
            lappend channel_cells $x $y
        }
    }
    set channels {}
    foreach box $gaps {
        lassign $box x0 y0 x1 y1
        lappend channels [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    }
    # Where the level sets spare_mouth_keepout, no cluster stands within it of the
    # ends of a channel between two macros either, since the wires into the
    # channel crowd there. The gaps along the die's edges keep their ends free.
    if {[info exists ::spare_mouth_keepout]} {
        set mouth $::spare_mouth_keepout
        set die [$block getDieArea]
        set edges [list [spares::um [$die xMin]] [spares::um [$die yMin]] [spares::um [$die xMax]] [spares::um [$die yMax]]]
        foreach box $gaps {
            lassign $box x0 y0 x1 y1
            if {$x0 == [lindex $edges 0] || $y0 == [lindex $edges 1] || $x1 == [lindex $edges 2] || $y1 == [lindex $edges 3]} {
                continue
            }
            if {$x1 - $x0 >= $y1 - $y0} {
                lappend channels [list [expr {$x0 - $mouth}] [expr {$y0 - $mouth}] $x0 [expr {$y1 + $mouth}]]
                lappend channels [list $x1 [expr {$y0 - $mouth}] [expr {$x1 + $mouth}] [expr {$y1 + $mouth}]]
            } else {
                lappend channels [list [expr {$x0 - $mouth}] [expr {$y0 - $mouth}] [expr {$x1 + $mouth}] $y0]
                lappend channels [list [expr {$x0 - $mouth}] $y1 [expr {$x1 + $mouth}] [expr {$y1 + $mouth}]]
            }
        }
    }
    set keepouts [spares::keepouts $halo $channels]
    set sites [spares::sites [concat $cells [spares::pins]] [expr {$distance - $allowance}] $keepouts $core_box]
    # Repair adds repeaters along a channel later, so the channel's cells are
    # covered with a wider allowance, which puts sites at the channel's ends.
    set channel_radius [expr {$channel_distance - $channel_allowance}]
    lassign [spares::cover $channel_cells $channel_radius $sites $keepouts $core_box] sites stranded
    if {$stranded} {
        puts "spares: $stranded cells in channels have no free place within $channel_radius um"
    }

    set registers [spares::register_sites [concat $cells [spares::pins]] $sites \
        [expr {$register_distance - $allowance}] [spares::clock_sinks $clock_net] $register_reach]

    set index 0
    set added 0
    foreach {x y} $sites {
        set with_register [expr {[list $x $y] in $registers}]
        incr added [spares::cluster $index $x $y $mix $with_register $clock_net $tie_low $tie_high $tie_fanout]
        incr index
    }
    set count [expr {([llength $cells] + [llength $channel_cells]) / 2}]
    if {$register_reach > 0} {
        set register_rule [format "registers within %.0f um of a sink on %s" $register_reach $clock_port]
    } else {
        set register_rule [format "each cell within %.0f um of a register" [expr {$register_distance - $allowance}]]
    }
    puts [format "spares: %d clusters, %d with a register, %d cells, %.2f%% of %d function cells, each within %.0f um of a cluster site, the %d in channels within %.0f um, %s" \
        $index [llength $registers] $added [expr {100.0 * $added / $count}] $count [expr {$distance - $allowance}] \
        [expr {[llength $channel_cells] / 2}] $channel_radius $register_rule]
}
