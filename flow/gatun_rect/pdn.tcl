# Gatun-RECT top: power grid

source [file join [file dirname [info script]] setup.tcl]

flow::load 2_floorplan

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set middle [expr {$die_height / 2.0}]
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        cam_phy { set phy $inst }
        rect_lane { set lane_height [ord::dbu_to_microns [[$inst getMaster] getHeight]] }
    }
}
set phy_width [ord::dbu_to_microns [[$phy getMaster] getWidth]]

# Supply nets
# The SRAMs' array supply joins VDD. The PHY's analog supply stays on nets of
# its own, never joined to VDD or VSS.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDDA -inst_pattern [$phy getName] -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern [$phy getName] -pin_pattern {^VSSA$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Camera PHY supplies
# The PHY's supply pins are TopMetal2 bands. Each band is covered by a strap of
# its own net from the west edge: VDDA and VSSA end with the PHY, and VDD and
# VSS run on past the keep-out over two TopMetal1 pitches, where the core grid
# joins them.
if {[$phy getOrient] ne "R0"} {
    error "pdn: the PHY straps assume an unturned PHY"
}
set top2 [[ord::get_db_tech] findLayer TopMetal2]
lassign [$phy getLocation] phy_x0 phy_y0
set core_join_x [expr {round(($phy_width + $phy_keepout + 2 * $top1_pitch) * $dbu)}]
foreach iterm [$phy getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
        continue
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $top2} {
                continue
            }
            set east [expr {$phy_x0 + [$box xMax]}]
            if {[$net getName] in {VDD VSS}} {
                set east $core_join_x
            }
            odb::dbSBox_create $wire $top2 0 [expr {$phy_y0 + [$box yMin]}] $east [expr {$phy_y0 + [$box yMax]}] STRIPE
        }
    }
}

# Core grid
# Rails on Metal1, TopMetal1 straps over the cells and TopMetal2 straps over
# the whole strip, fed at both ends.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# A TopMetal1 strap across an SRAM's side took the vias of the SRAM's Metal5
# straps and those of the rail stacks beside the SRAM in one place, and the
# router found 22 cut spacing faults there. The straps' offset keeps them
# furthest from every SRAM side.
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set sides {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $line_cache_sram} {
        set box [$inst getBBox]
        lappend sides [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
    }
}
set strap_step [expr {$top1_pitch / 2.0}]
set top1_offset 0.0
set top1_clearance -1.0
for {set step 0} {$step < round($strap_step / 0.01)} {incr step} {
    set offset [expr {$step * 0.01}]
    set clearance $strap_step
    foreach side $sides {
        set apart [expr {fmod($side - $core_x0 - $offset + 1000.0 * $strap_step, $strap_step)}]
        set clearance [expr {min($clearance, $apart, $strap_step - $apart)}]
    }
    if {$clearance > $top1_clearance} {
        set top1_clearance $clearance
        set top1_offset $offset
    }
}
if {$top1_clearance < $top1_width} {
    error "pdn: a TopMetal1 strap comes within [format %.2f $top1_clearance] um of an SRAM side"
}
puts [format "pdn: TopMetal1 straps at offset %.2f um, their middles %.2f um or more from every SRAM side" $top1_offset $top1_clearance]
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch -offset $top1_offset -nets {VDD VSS}
# The TopMetal2 pitch is fitted so that straps run along the middle of the
# edge margins and of the lane channel, where the short TopMetal1 straps of the
# margin rows can reach them.
set margin_middle [expr {round(($middle - $lane_channel / 2.0 - $lane_height) / 2.0 / 0.005) * 0.005}]
set strap_count [expr {round(2 * ($middle - $margin_middle) / $top2_pitch)}]
set strap_pitch [expr {round(2 * ($middle - $margin_middle) / $strap_count / 0.01) * 0.01}]
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch $strap_pitch -offset [expr {$margin_middle - $top2_width / 2.0}] -nets {VDD VSS} -extend_to_boundary
# The lanes' channel holds one strap of the pattern, so the grid generator
# mends the other net's short TopMetal1 straps there with a strap of its own,
# which it keeps only the layer's plain spacing from the pattern's strap.
# Where the settings give channel_strap_width, that strap is drawn here
# instead, channel_strap_spacing from the pattern's strap.
if {[info exists channel_strap_width]} {
    set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
    set pattern_offset [expr {$margin_middle - $top2_width / 2.0}]
    set channel_net [lindex {VSS VDD} [expr {$strap_count % 2}]]
    set channel_offset [expr {$pattern_offset + $strap_count * $strap_pitch / 2.0 + $top2_width / 2.0 \
        + $channel_strap_spacing + $channel_strap_width / 2.0}]
    add_pdn_stripe -grid core -layer TopMetal2 -width $channel_strap_width -pitch [expr {$die_height - 2 * $core_y0}] \
        -offset [format %.3f $channel_offset] -nets $channel_net
    puts [format "pdn: %s strap of %.2f um along the lanes' channel at %.3f um above the core" \
        $channel_net $channel_strap_width $channel_offset]
}
# A via stack from a rail to a TopMetal1 strap, as wide as the strap, closes
# 6 um of every signal layer at each rail and left the gcells beside a strap
# in the pair channels 2 vertical tracks. Two cuts across carry a rail's
# current.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Line cache SRAMs
# Metal5 straps cross the SRAMs' Metal4 supply pins and meet the core grid's
# TopMetal1 straps above them.
define_pdn_grid -name line_cache -macro -cells $line_cache_sram -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid line_cache -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4}] -nets {VDD VSS}
add_pdn_connect -grid line_cache -layers {Metal4 Metal5}
add_pdn_connect -grid line_cache -layers {Metal5 TopMetal1}

# Lanes
# Each lane's supply pins are its TopMetal1 straps, joined from TopMetal2.
define_pdn_grid -name lanes -macro -cells rect_lane -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

pdngen

# Wide TopMetal2 spacing
# The grid's straps keep only the layer's plain spacing from other TopMetal2
# shapes. A strap that runs across the die beside one of the PHY's band straps
# can therefore stand closer to it than the wide spacing over the PHY's whole
# width. Where two TopMetal2 boxes run side by side over more than
# top2_wide_run, one of them wider than top2_wide_width, and stand less than
# top2_wide_space apart, the longer box (the grid's strap; the band covers a
# PHY pin) has its side toward the shorter drawn back along the shorter's
# length and the spacing at each end. No via may stand in the part drawn back.
# Every pair is checked again afterwards, in both directions.
proc top::top2_boxes {layer} {
    set boxes {}
    foreach name {VDD VSS VDDA VSSA} {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} {
                    continue
                }
                lappend boxes [list $box $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# The facing pair of two boxes: {gap run} across x (horizontal boxes) or
# across y, or an empty list where they overlap or touch.
proc top::facing {a b} {
    lassign $a _ _ ax0 ay0 ax1 ay1
    lassign $b _ _ bx0 by0 bx1 by1
    set xgap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set ygap [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$ygap > 0 && $xgap < 0} {
        return [list $ygap [expr {min($ax1, $bx1) - max($ax0, $bx0)}] y]
    }
    if {$xgap > 0 && $ygap < 0} {
        return [list $xgap [expr {min($ay1, $by1) - max($ay0, $by0)}] x]
    }
    return {}
}

proc top::wide_pairs {layer width run space} {
    set pairs {}
    set boxes [top::top2_boxes $layer]
    set count [llength $boxes]
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set a [lindex $boxes $i]
            set b [lindex $boxes $j]
            set facing [top::facing $a $b]
            if {$facing eq {}} {
                continue
            }
            lassign $facing gap length axis
            lassign $a _ _ ax0 ay0 ax1 ay1
            lassign $b _ _ bx0 by0 bx1 by1
            set wide [expr {max(min($ax1 - $ax0, $ay1 - $ay0), min($bx1 - $bx0, $by1 - $by0))}]
            if {$gap < $space && $length > $run && $wide > $width} {
                lappend pairs [list $a $b $gap $length $axis]
            }
        }
    }
    return $pairs
}

set wide_width [expr {round($top2_wide_width * $dbu)}]
set wide_run [expr {round($top2_wide_run * $dbu)}]
set wide_space [expr {round($top2_wide_space * $dbu)}]
set mend_pairs [expr {$top2_wide_mend ? [top::wide_pairs $top2 $wide_width $wide_run $wide_space] : {}}]
foreach pair $mend_pairs {
    lassign $pair a b gap length axis
    if {$axis ne "y"} {
        error "pdn: two TopMetal2 boxes face each other across x [format %.3f [expr {$gap / double($dbu)}]] um apart; only horizontal straps are drawn back"
    }
    if {[lindex $a 4] - [lindex $a 2] < [lindex $b 4] - [lindex $b 2]} {
        lassign [list $a $b] b a
    }
    lassign $a box name x0 y0 x1 y1
    lassign $b - other bx0 by0 bx1 by1
    set cut_x0 [expr {max($x0, $bx0 - $wide_space)}]
    set cut_x1 [expr {min($x1, $bx1 + $wide_space)}]
    if {$y0 > $by1} {
        set cut_y0 [expr {$by1 + $wide_space}]
        set cut_y1 $y1
    } else {
        set cut_y0 $y0
        set cut_y1 [expr {$by0 - $wide_space}]
    }
    if {$cut_y1 - $cut_y0 < $wide_width} {
        error "pdn: drawing back the $name strap at [format %.3f [expr {($y0 + $y1) / 2.0 / $dbu}]] um would leave it [format %.3f [expr {($cut_y1 - $cut_y0) / double($dbu)}]] um wide"
    }
    set wire [$box getSWire]
    foreach via [$wire getWires] {
        if {![$via isVia]} {
            continue
        }
        if {[$via xMax] > $cut_x0 && [$via xMin] < $cut_x1 && [$via yMax] > $cut_y0 && [$via yMin] < $cut_y1 \
                && ([$via yMin] < $cut_y0 || [$via yMax] > $cut_y1)} {
            error "pdn: a via of the $name strap stands in the part drawn back from $other"
        }
    }
    odb::dbSBox_destroy $box
    if {$cut_x0 > $x0} {
        odb::dbSBox_create $wire $top2 $x0 $y0 $cut_x0 $y1 STRIPE
    }
    odb::dbSBox_create $wire $top2 $cut_x0 $cut_y0 $cut_x1 $cut_y1 STRIPE
    if {$cut_x1 < $x1} {
        odb::dbSBox_create $wire $top2 $cut_x1 $y0 $x1 $y1 STRIPE
    }
    puts [format "pdn: %s strap at %.3f um drawn back to %.3f - %.3f um from x = %.2f to %.2f um, %.2f um from %s (was %.3f um over %.2f um)" \
        $name [expr {($y0 + $y1) / 2.0 / $dbu}] [expr {$cut_y0 / double($dbu)}] [expr {$cut_y1 / double($dbu)}] \
        [expr {$cut_x0 / double($dbu)}] [expr {$cut_x1 / double($dbu)}] $top2_wide_space $other \
        [expr {$gap / double($dbu)}] [expr {$length / double($dbu)}]]
}
set left [top::wide_pairs $top2 $wide_width $wide_run $wide_space]
foreach pair $left {
    lassign $pair a b gap length
    puts [format "pdn: %s and %s TopMetal2 boxes %.3f um apart over %.2f um (%s to %s)" [lindex $a 1] [lindex $b 1] \
        [expr {$gap / double($dbu)}] [expr {$length / double($dbu)}] [lrange $a 2 end] [lrange $b 2 end]]
}
if {[llength $left] > 0} {
    error "pdn: TopMetal2 box pairs closer than $top2_wide_space um over more than $top2_wide_run um: [llength $left]"
}
puts "pdn: every pair of TopMetal2 boxes beside a line wider than $top2_wide_width um, over more than $top2_wide_run um, stands $top2_wide_space um or more apart"

# Supply pins
# Every TopMetal2 strap that reaches a die edge gets a pin there, so that VDD
# and VSS are fed at both ends and VDDA and VSSA at the west edge. The pins
# that the grid generator leaves on rails and strap ends go first.
set die [$block getDieArea]
set pin_length [expr {round($supply_pin_length * $dbu)}]
foreach name {VDD VSS VDDA VSSA} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] ne $top2 || [$box isVia]} {
                continue
            }
            foreach edge [list [$die xMin] [$die xMax]] {
                if {[$box xMin] == $edge || [$box xMax] == $edge} {
                    set x0 [expr {$edge == [$die xMin] ? $edge : $edge - $pin_length}]
                    set pin [odb::dbBPin_create $bterm]
                    odb::dbBox_create $pin $top2 $x0 [$box yMin] [expr {$x0 + $pin_length}] [$box yMax]
                    $pin setPlacementStatus FIRM
                }
            }
        }
    }
    puts "pdn: $name has [llength [$bterm getBPins]] pins at the strap ends"
}

# Checks and results
flow::require_supplies pdn
flow::save 2_pdn
