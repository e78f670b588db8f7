# Gatun-RECT top: the top's own scan chains, stitched by location

namespace eval top_scan {}

# The clock that reaches a flop in functional mode, and whether an inverter
# ahead of its clock pin makes it take the falling edge.
proc top_scan::clock_of {inst} {
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] != 1} {
        error "scan: [$inst getName] has clocks {$clocks}, not one"
    }
    return [lindex $clocks 0]
}

proc top_scan::falling {inst} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    return [expr {$driver ne "NULL" && [string match "*inv*" [[[$driver getInst] getMaster] getName]]}]
}

# A synchronizer's first stage (stage1 in the wrapper) with the flop that its
# output feeds, so that the pair stays whole and no chain ends on the first.
proc top_scan::segments {flops} {
    set follower {}
    foreach inst [dict keys $flops] {
        if {![string match {*.stage1$*} [$inst getName]]} {
            continue
        }
        set loads {}
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"
            && [dict exists $flops [[lindex $loads 0] getInst]]} {
            dict set follower $inst [[lindex $loads 0] getInst]
        }
    }
    set taken [dict values $follower]
    set segments {}
    foreach inst [dict keys $flops] {
        if {$inst in $taken} {
            continue
        }
        if {[dict exists $follower $inst]} {
            lappend segments [list $inst [dict get $follower $inst]]
        } else {
            lappend segments [list $inst]
        }
    }
    return $segments
}

# Flops in groups that lie apart across the strip (the west column, the
# channel, the center), west to east, each run as a serpentine over bands of
# the given height, north to south.
proc top_scan::order {flops band_height gap} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set members {}
    foreach segment [top_scan::segments $flops] {
        lassign [scan::center [lindex $segment 0]] x y
        lappend members [list $x $y $segment]
    }
    set members [lsort -integer -index 0 $members]
    set groups {}
    set group {}
    set last ""
    foreach entry $members {
        if {$last ne "" && [lindex $entry 0] - $last > $gap * $dbu} {
            lappend groups $group
            set group {}
        }
        lappend group $entry
        set last [lindex $entry 0]
    }
    lappend groups $group

    set band_dbu [expr {round($band_height * $dbu)}]
    set order {}
    foreach group $groups {
        set bands {}
        foreach entry $group {
            dict lappend bands [expr {[lindex $entry 1] / $band_dbu}] $entry
        }
        set westward 1
        foreach band [lsort -integer -decreasing [dict keys $bands]] {
            set row [lsort -integer -index 0 [expr {$westward ? "-decreasing" : "-increasing"}] [dict get $bands $band]]
            foreach entry $row {
                lappend order {*}[lindex $entry 2]
            }
            set westward [expr {!$westward}]
        }
    }
    return $order
}

# Join the flops of one chain from scan_in[chain] to scan_out[chain].
proc top_scan::connect {chain order} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set source [scan::port_net $block "scan_in\[$chain\]"]
    set length 0
    set previous ""
    foreach inst $order {
        set scan_in [$inst findITerm SCD]
        if {[$scan_in getNet] ne "NULL"} {
            set old [$scan_in getNet]
            $scan_in disconnect
            scan::remove_unread $old
        }
        $scan_in connect $source
        if {$previous ne ""} {
            lassign [scan::center $previous] x0 y0
            lassign [scan::center $inst] x1 y1
            set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set source [[$inst findITerm Q] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm Q] connect $source
        }
        set previous $inst
    }

    # The RTL ties the scan output low; the tie goes once the chain drives it.
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
        $out disconnect
        scan::remove_unread $old
    }
    $out connect $source
    return [list $chain [llength $order] [[lindex $order 0] getName] [$previous getName] [expr {$length / $dbu}]]
}

# Chain 8 is the capture domain with its falling-edge flops at the head, chain
# 9 the ring domain, and chains 10 and 11 the core domain, split west and east.
proc top_scan::stitch {masters band_height gap} {
    set block [ord::get_db_block]
    set domains {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} {
            continue
        }
        set clock [top_scan::clock_of $inst]
        if {$clock eq "cam_clk"} {
            set clock [expr {[top_scan::falling $inst] ? "cam_clk_fall" : "cam_clk_rise"}]
        } elseif {$clock eq "clk" && [top_scan::falling $inst]} {
            error "scan: [$inst getName] takes the falling edge of clk"
        }
        dict set domains $clock $inst 1
    }
    foreach needed {cam_clk_fall cam_clk_rise ring_clk clk} {
        if {![dict exists $domains $needed]} {
            error "scan: no flops on $needed"
        }
    }

    set core [lsort -integer -index 1 [lmap inst [dict keys [dict get $domains clk]] {list $inst [lindex [scan::center $inst] 0]}]]
    set half [expr {[llength $core] / 2}]
    set west {}
    set east {}
    foreach entry [lrange $core 0 [expr {$half - 1}]] {
        dict set west [lindex $entry 0] 1
    }
    foreach entry [lrange $core $half end] {
        dict set east [lindex $entry 0] 1
    }

    set chains [dict create \
        8 [concat [top_scan::order [dict get $domains cam_clk_fall] $band_height $gap] \
                  [top_scan::order [dict get $domains cam_clk_rise] $band_height $gap]] \
        9 [top_scan::order [dict get $domains ring_clk] $band_height $gap] \
        10 [top_scan::order $west $band_height $gap] \
        11 [top_scan::order $east $band_height $gap]]

    set file [open [flow::report scan_chains.rpt] w]
    puts $file "chain\tflops\tfirst\tlast\tlength_um"
    dict for {chain order} $chains {
        lassign [top_scan::connect $chain $order] chain count first last length
        puts $file "$chain\t$count\t$first\t$last\t[format %.0f $length]"
        puts [format "scan: chain %d has %d flops, %.0f um of hops, from %s to %s" $chain $count $length $first $last]
    }
    close $file
}
