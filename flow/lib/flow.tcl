# Procs shared by the stage scripts of every level

namespace eval flow {}

# Environment
proc flow::env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "flow: $name is not set"
    }
    return $default
}

proc flow::result {name} {
    return [file join $::results $name]
}

proc flow::report {name} {
    file mkdir [file join $::results reports]
    return [file join $::results reports $name]
}

# Design and constraints
proc flow::read_libraries {} {
    foreach lib $::libs_slow {
        read_liberty $lib
    }
}

proc flow::read_views {} {
    foreach lef $::lefs {
        read_lef $lef
    }
    flow::read_libraries
}

proc flow::read_constraints {} {
    read_sdc $::sdc
    source $::rc_settings
    set_dont_use $::dont_use
}

proc flow::load {stage} {
    flow::read_libraries
    read_db [flow::result $stage.odb]
    flow::read_constraints
}

# Several corners in one session, for the repairs after the tree. Each corner's
# libraries come from the level's libs dict.
proc flow::load_corners {stage corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [dict get $::libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db [flow::result $stage.odb]
    flow::read_constraints
}

proc flow::save {stage} {
    write_db [flow::result $stage.odb]
    write_def [flow::result $stage.def]
}

# Checks that stop a run
proc flow::require_constrained {stage} {
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
    set text [string trim $text]
    if {$text ne ""} {
        puts $text
        error "$stage: constraints leave endpoints or registers untimed"
    }
}

proc flow::require_supplies {stage} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        error "$stage: [llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
    }
    foreach net $::supply_nets {
        check_power_grid -net $net
    }
}

# Figures
proc flow::cell_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double($area) / $dbu / $dbu}]
}

proc flow::cell_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            incr count
        }
    }
    return $count
}

proc flow::macro_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double($area) / $dbu / $dbu}]
}

proc flow::utilization {} {
    set core [[ord::get_db_block] getCoreArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    return [expr {100.0 * ([flow::cell_area] + [flow::macro_area]) / $core_area}]
}

# Timing by path group
proc flow::report_timing {stage} {
    estimate_parasitics -placement
    set file [flow::report ${stage}_timing.rpt]
    set registers [all_registers -edge_triggered]
    group_path -name in2reg -from [all_inputs] -to $registers
    group_path -name reg2out -from $registers -to [all_outputs]
    group_path -name in2out -from [all_inputs] -to [all_outputs]
    group_path -name reg2reg -from $registers -to $registers

    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    set summary [format "%s: setup WNS %.3f ns, TNS %.3f ns, utilization %.1f%%, cells %d" \
        $stage $wns $tns [flow::utilization] [llength [get_cells *]]]
    puts $summary

    set out [open $file w]
    puts $out $summary
    close $out
    report_checks -path_delay max -group_path_count 3 -format end >> $file
    report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    return [list $wns $tns]
}

# Timing at each corner of a session with several
proc flow::report_corners {stage corners} {
    set file [flow::report ${stage}_timing.rpt]
    set summary [format "%s: utilization %.1f%%, cells %d" $stage [flow::utilization] [flow::cell_count]]
    foreach corner $corners {
        append summary [format ", %s setup WNS %.3f ns TNS %.3f ns hold WNS %.3f ns" $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    }
    puts $summary
    set out [open $file w]
    puts $out $summary
    close $out
    foreach corner $corners {
        report_checks -path_delay max -scene $corner -group_path_count 3 -format end >> $file
        report_checks -path_delay min -scene $corner -group_path_count 3 -format end >> $file
        report_checks -path_delay max -scene $corner -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $file
        report_checks -path_delay min -scene $corner -group_path_count 1 -digits 3 >> $file
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Clock arrival at a register's clock pin, midway between early and late
proc flow::clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# The registers beside the ports against the mean arrival over all flops, at each
# corner. Macros and clock gates are left out of the mean, and the inputs in untimed
# (clock, reset, test) are no data ports.
proc flow::report_port_skew {stage corners limit skipped untimed} {
    set flops {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ni $skipped} {
            dict set flops [get_full_name [get_cells -of_objects $pin]] $pin
        }
    }
    set data_ports [delete_from_list [get_ports -filter "direction == input"] [get_ports $untimed]]
    set port_flops {}
    foreach pin [concat [get_fanout -from $data_ports -endpoints_only] \
                       [get_fanin -to [all_outputs] -startpoints_only]] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $flops $name]} {
            dict set port_flops $name 1
        }
    }

    set file [flow::report ${stage}_port_skew.rpt]
    set out [open $file w]
    set worst 0.0
    foreach corner $corners {
        set sum 0.0
        set arrivals {}
        dict for {name pin} $flops {
            set time [flow::clock_arrival $pin $corner]
            if {$time ne ""} {
                dict set arrivals $name $time
                set sum [expr {$sum + $time}]
            }
        }
        set mean [expr {$sum / [dict size $arrivals]}]
        set early {}
        set late {}
        foreach name [dict keys $port_flops] {
            set offset [expr {[dict get $arrivals $name] - $mean}]
            if {$early eq "" || $offset < [lindex $early 0]} { set early [list $offset $name] }
            if {$late eq "" || $offset > [lindex $late 0]} { set late [list $offset $name] }
        }
        set line [format "%s: %s mean clock arrival %.3f ns over %d flops, %d port registers from %+.3f to %+.3f ns" \
            $stage $corner $mean [dict size $arrivals] [dict size $port_flops] [lindex $early 0] [lindex $late 0]]
        puts $line
        puts $out $line
        puts $out "  earliest [lindex $early 1]"
        puts $out "  latest [lindex $late 1]"
        set worst [expr {max($worst, abs([lindex $early 0]), abs([lindex $late 0]))}]
    }
    close $out
    if {$worst > $limit} {
        error [format "%s: a port register lies %.3f ns from the mean arrival, over the limit of %.3f ns" $stage $worst $limit]
    }
    return $worst
}

# The tree's latency and skew at each corner
proc flow::report_clock {stage corners} {
    set file [flow::report ${stage}_clock.rpt]
    set out [open $file w]
    close $out
    foreach corner $corners {
        report_clock_skew -scenes $corner >> $file
        report_clock_skew -hold -scenes $corner >> $file
    }
}
