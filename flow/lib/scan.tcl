# Scan insertion through the database, as the router has no scan commands

namespace eval scan {}

proc scan::port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Swap every plain flop for its scan twin, with the scan enable port on its enable.
# The database can't swap masters whose pins differ, so each flop is made anew under its
# own name and takes over the old one's place and connections.
proc scan::swap_flops {twins enable clock_gates} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [scan::port_net $block $enable]
    set swapped 0
    set scan_masters [dict values $twins]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $scan_masters} {
            continue
        }
        if {![dict exists $twins $master]} {
            if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && $master ni $clock_gates} {
                error "scan: flop [$inst getName] of $master has no scan twin"
            }
            continue
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] "${name}_scan"]
        odb::dbInst_destroy $inst
        $twin rename $name
        foreach {pin net} $connections {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $enable_net
        if {$status ne "NONE"} {
            $twin setLocation {*}$location
            $twin setOrient $orient
            $twin setPlacementStatus $status
        }
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops"
    return $swapped
}

# Remove a net that nothing reads, with the cells that only it needs.
proc scan::remove_unread {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} {
        return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            return
        }
        lappend inputs $other
    }
    odb::dbInst_destroy $driver
    foreach other $inputs {
        scan::remove_unread $other
    }
}

proc scan::center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A flop whose output feeds only the data pin of another flop stays just ahead of it in
# the chain. A synchronizer's first stage then feeds its second stage and nothing else,
# and a chain never ends on it.
proc scan::segments {flops} {
    set next {}
    set follows {}
    foreach inst [dict keys $flops] {
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
            continue
        }
        set load [lindex $loads 0]
        set target [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [dict exists $flops $target] && $target ne $inst} {
            dict set next $inst $target
            dict set follows $target $inst
        }
    }
    set segments {}
    set seen {}
    foreach inst [dict keys $flops] {
        if {[dict exists $follows $inst] || [dict exists $seen $inst]} {
            continue
        }
        set segment {}
        set step $inst
        while {$step ne "" && ![dict exists $seen $step]} {
            dict set seen $step 1
            lappend segment $step
            set step [expr {[dict exists $next $step] ? [dict get $next $step] : ""}]
        }
        lappend segments $segment
    }
    # Rings of single-load flops have no head, so each is cut where it is met.
    foreach inst [dict keys $flops] {
        if {[dict exists $seen $inst]} {
            continue
        }
        set segment {}
        set step $inst
        while {![dict exists $seen $step]} {
            dict set seen $step 1
            lappend segment $step
            set step [dict get $next $step]
        }
        lappend segments $segment
    }
    return $segments
}

# Stitch the scan flops into chains by location. Chain i runs from port scan_in[i] to
# scan_out[i]. The chains share the die out in bands across its height, and each chain
# runs its bands as a serpentine that starts at the east edge, in the band nearest its
# scan input.
proc scan::stitch {masters chains band_height in_port out_port} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            dict set flops $inst 1
        }
    }
    foreach inst [dict keys $flops] {
        set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match "*inv*" [[[$driver getInst] getMaster] getName]]} {
            error "scan: [$inst getName] takes the falling edge; such flops must lead their chain"
        }
    }

    set segments {}
    foreach segment [scan::segments $flops] {
        lassign [scan::center [lindex $segment 0]] x y
        lappend segments [list $x $y $segment]
    }
    set segments [lsort -integer -decreasing -index 1 $segments]

    # Even shares of the flops, from north to south
    set total [dict size $flops]
    set groups {}
    set group {}
    set taken 0
    foreach entry $segments {
        lappend group $entry
        incr taken [llength [lindex $entry 2]]
        if {$taken >= $total * ([llength $groups] + 1) / $chains && [llength $groups] < $chains - 1} {
            lappend groups $group
            set group {}
        }
    }
    lappend groups $group

    set report {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set members [lindex $groups $chain]
        set top [lindex $members 0 1]
        set bottom [lindex $members end 1]
        set bands [expr {max(2, 2 * int(round(($top - $bottom) / double($band_height * $dbu) / 2.0)))}]
        set step [expr {max(1.0, double($top - $bottom + 1) / $bands)}]
        set rows [lrepeat $bands {}]
        foreach entry $members {
            set band [expr {min($bands - 1, int(($top - [lindex $entry 1]) / $step))}]
            lset rows $band [linsert [lindex $rows $band] end $entry]
        }
        set pin [[$block findBTerm "$in_port\[$chain\]"] getBBox]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {abs($pin_y - $bottom) < abs($pin_y - $top)} {
            set rows [lreverse $rows]
        }

        set order {}
        set band 0
        foreach row $rows {
            set direction [expr {$band % 2 ? "-increasing" : "-decreasing"}]
            foreach entry [lsort -integer -index 0 $direction $row] {
                lappend order {*}[lindex $entry 2]
            }
            incr band
        }

        set source [scan::port_net $block "$in_port\[$chain\]"]
        set length 0
        set previous ""
        foreach inst $order {
            set scan_data [$inst findITerm SCD]
            if {[$scan_data getNet] ne "NULL"} {
                $scan_data disconnect
            }
            $scan_data connect $source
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

        # The RTL ties each scan output low, and that logic goes once the chain drives the port.
        set out [$block findBTerm "$out_port\[$chain\]"]
        set old [$out getNet]
        if {$old ne "NULL"} {
            $out disconnect
            scan::remove_unread $old
        }
        $out connect $source
        lappend report [list $chain [llength $order] [[lindex $order 0] getName] \
            [$previous getName] [expr {$length / $dbu}]]
    }

    set file [open [flow::report scan_chains.rpt] w]
    puts $file "chain\tflops\tfirst\tlast\thops_um"
    foreach entry $report {
        lassign $entry chain count first last length
        puts $file "$chain\t$count\t$first\t$last\t[format %.0f $length]"
        puts "scan: chain $chain has $count flops and [format %.0f $length] um of hops"
    }
    close $file
}
