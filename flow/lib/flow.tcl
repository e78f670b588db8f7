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
        if {![$master isBlock]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double($area) / $dbu / $dbu}]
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
