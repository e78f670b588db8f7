# rect_lane ECO: the new gates on spare cells of release 1.4's final database

source [file join [file dirname [info script]] setup.tcl]

set base [flow::env ECO_BASE]
set plan_file [flow::env ECO_PLAN]
set diode_nets [flow::env ECO_DIODE_NETS none]

read_db [file join $base 6_final.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_cells [llength [$block getInsts]]

# Plan
set targets {}
set leaves [dict create]
set gates [dict create]
set plan [open $plan_file]
foreach line [split [read $plan] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set kind [lindex $line 0]
    set index [lindex $line 1]
    switch $kind {
        target { lappend targets [list $index [lindex $line 2] [lindex $line 3]] }
        leaf { dict set leaves $index [lindex $line 2] [lrange $line 3 end] }
        gate { dict lappend gates $index [lrange $line 2 end] }
        default { error "eco: unknown plan line: $line" }
    }
}
close $plan
if {[llength $targets] == 0} {
    error "eco: the plan names no changed register"
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc instance_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
    return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# A spare is free while its output is open and every input is on a tie net of
# its own cluster.
proc free_spares {block master used} {
    set free {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || [[$inst getMaster] getName] ne $master || $name in $used} {
            continue
        }
        set open 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL"} {
                    set open 0
                }
            } elseif {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
                set open 0
            }
        }
        if {$open} {
            lappend free $inst
        }
    }
    return $free
}

proc nearest {candidates points} {
    set best ""
    foreach inst $candidates {
        set total 0
        foreach point $points {
            incr total [distance [instance_point $inst] $point]
        }
        if {$best eq "" || $total < [lindex $best 1]} {
            set best [list $inst $total]
        }
    }
    return [lindex $best 0]
}

# Spare cells and their tie nets are held from repair by dont_touch, which is lifted
# for the rewiring alone.
proc with_touch {objects body} {
    set held {}
    foreach object $objects {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    uplevel 1 $body
    foreach object $held {
        $object setDoNotTouch 1
    }
}

proc rewire {iterm net touched_name} {
    upvar $touched_name touched
    set old [$iterm getNet]
    with_touch [list [$iterm getInst] $old $net] {
        if {$old ne "NULL"} {
            dict set touched [$old getName] 1
            $iterm disconnect
        }
        $iterm connect $net
    }
    dict set touched [$net getName] 1
}

# Gates
set touched [dict create]
set used {}
set report {}
foreach target $targets {
    lassign $target index register pin
    set register_inst [$block findInst $register]
    if {$register_inst eq "NULL"} {
        error "eco: register $register is not in release 1.4's database"
    }
    set target_iterm [$register_inst findITerm $pin]
    set sources [dict create low ""]
    set leaf_points [dict create]
    set points [list [pin_point $target_iterm]]
    dict for {leaf description} [dict get $leaves $index] {
        lassign $description kind name pin_name
        if {$kind eq "register"} {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: leaf register $name is not in release 1.4's database"
            }
            set iterm [$inst findITerm $pin_name]
            set net [$iterm getNet]
            lappend points [pin_point $iterm]
            dict set leaf_points $leaf [pin_point $iterm]
        } else {
            set net [$block findNet $name]
        }
        if {$net eq "NULL"} {
            error "eco: leaf $name has no net"
        }
        dict set sources $leaf $net
    }
    set output_net ""
    foreach gate [dict get $gates $index] {
        set gate_pins [lassign $gate name master output]
        set inst [nearest [free_spares $block $master $used] $points]
        if {$inst eq ""} {
            error "eco: no free spare $master is left"
        }
        lappend used [$inst getName]
        set output_net [odb::dbNet_create $block "eco_${index}_$name"]
        $output_net setSigType SIGNAL
        with_touch [list $inst] {
            [$inst findITerm $output] connect $output_net
        }
        dict set touched [$output_net getName] 1
        dict set sources $name $output_net
        set distances {}
        foreach connection $gate_pins {
            lassign [split $connection =] pin_name source
            if {$source eq "low"} {
                continue
            }
            set iterm [$inst findITerm $pin_name]
            rewire $iterm [dict get $sources $source] touched
            if {[dict exists $leaf_points $source]} {
                lappend distances "$pin_name=[format %.1f [expr {double([distance [pin_point $iterm] [dict get $leaf_points $source]]) / $dbu}]]"
            }
        }
        set place [instance_point $inst]
        lappend report [list $register $pin $name $master [$inst getName] \
            [format %.1f [expr {[lindex $place 0] / double($dbu)}]] [format %.1f [expr {[lindex $place 1] / double($dbu)}]] \
            [format %.1f [expr {[distance $place [pin_point $target_iterm]] / double($dbu)}]] [join $distances ,]]
    }
    rewire $target_iterm $output_net touched
}

# Antenna diodes
# A rerouted net that breaks an antenna rule takes the nearest spare diode.
if {$diode_nets ne "none"} {
    foreach name $diode_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: antenna net $name does not exist"
        }
        set points {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend points [pin_point $iterm]
            }
        }
        set inst [nearest [free_spares $block sg13g2_antennanp $used] $points]
        if {$inst eq ""} {
            error "eco: no free spare diode is left for $name"
        }
        lappend used [$inst getName]
        rewire [$inst findITerm A] $net touched
        lappend report [list $name A diode sg13g2_antennanp [$inst getName] - - - -]
    }
}

# Wires of every touched net
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

if {[llength [$block getInsts]] != $start_cells} {
    error "eco: the cell count changed from $start_cells to [llength [$block getInsts]]"
}
# Register and pin, gate, master, spare, its centre (um), Manhattan distance to the
# register pin and from each input pin to the leaf register that drives it (um)
foreach row $report {
    puts "eco gate: [join $row { }]"
}
set names [open [flow::result eco_touched.txt] w]
puts $names [join [lsort [dict keys $touched]] \n]
close $names
puts "eco: [llength $report] spare cells used, [dict size $touched] nets to route, $start_cells cells as before"
write_db [flow::result eco_1_connect.odb]
write_def [flow::result eco_1_connect.def]
