# Setup paths of one level and stage by class: the worst path of every endpoint within
# PATH_WINDOW of failing, counted, with WNS and TNS per class

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set level [setting PATH_LEVEL rect_lane]
set stage [setting PATH_STAGE 3_place]
set window [setting PATH_WINDOW 1.0]
source flow/$level/setup.tcl
set report [flow::report ${stage}_path_classes.rpt]

# Placed stages are timed with ideal clocks, later ones with the tree and both corners.
# The final stage reads its own extracted wires.
set tree_built [expr {[string index $stage 0] >= 4}]
set ::clock_tree_built $tree_built
if {$level eq "gatun_rect"} {
    top::load $stage $tree_built
    set scene "-scene slow"
} elseif {$tree_built} {
    flow::load_corners $stage {slow fast}
    set scene "-scene slow"
} else {
    flow::load $stage
    set scene ""
}
set_routing_layers -signal $signal_layers
set spef [flow::result ${stage}_slow.spef]
if {[file exists $spef]} {
    read_spef -corner slow $spef
} else {
    estimate_parasitics -placement
}

# Classes
# The first class whose pattern matches the start or the end of a path takes it. A
# clock gate's enable is matched on the gate's GATE pin alone, and the scan enable on
# the port where it starts, since the top's flow leaves it free.
if {$level eq "gatun_rect"} {
    set classes {
        scan_enable {start {scan_en}}
        clock_gate_enable {end {*/GATE}}
        sram {any {u_image_store/u_cache/* u_image_store.u_cache.*}}
        return_bus {end {u_lane*/fetch_rsp_*}}
        lane_ports {any {u_lane*/*}}
        top_ports {port {}}
        other {any {*}}
    }
} else {
    set classes {
        clock_gate_enable {end {*/GATE}}
        sram {any {*u_macro/*}}
        lane_ports {port {}}
        newton_loop {any {u_newton* u_divider*}}
        other {any {*}}
    }
}

proc path_class {start end start_port end_port} {
    foreach {name rule} $::classes {
        lassign $rule where patterns
        if {$where eq "port"} {
            if {$start_port || $end_port} {
                return $name
            }
            continue
        }
        foreach pattern $patterns {
            if {$where ne "start" && [string match $pattern $end]} {
                return $name
            }
            if {$where in {any start} && [string match $pattern $start]} {
                return $name
            }
        }
    }
    return other
}

set paths [find_timing_paths -path_delay max {*}$scene -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $window -sort_by_slack]
set rows {}
foreach {name rule} $classes {
    dict set rows $name [dict create count 0 failing 0 wns "" tns 0.0 worst ""]
}
foreach path $paths {
    set slack [get_property $path slack]
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set start_port [expr {[llength [get_ports -quiet $start]] > 0}]
    set end_port [expr {[llength [get_ports -quiet $end]] > 0}]
    set name [path_class $start $end $start_port $end_port]
    dict with rows $name {
        incr count
        if {$slack < 0} {
            incr failing
            set tns [expr {$tns + $slack}]
        }
        if {$wns eq "" || $slack < $wns} {
            set wns $slack
            set worst "$start -> $end"
        }
    }
}

set out [open $report w]
set title [format "%s %s: setup paths within %.2f ns of failing, by class, slow corner" $level $stage $window]
puts $title
puts $out $title
foreach {name rule} $classes {
    dict with rows $name {
        if {$count == 0} {
            set line [format "path class %-18s none" $name]
        } else {
            set line [format "path class %-18s %5d endpoints, %5d failing, WNS %7.3f ns, TNS %9.3f ns, worst %s" \
                $name $count $failing $wns $tns $worst]
        }
    }
    puts $line
    puts $out $line
}
close $out
