# Flat timing of the top with its four lanes on extracted parasitics, one mode and corner a session

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set top_run [setting FLAT_TOP build/signoff/gatun_rect]
set lane_run [setting FLAT_LANE build/signoff/rect_lane]
set report [setting FLAT_REPORT build/gatun_rect/flat/${mode}_$corner.rpt]
set sdc [setting FLAT_SDC constraints/gatun_rect_$mode.sdc]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/ihp-sg13g2]
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set phy_corner [dict get {slow slow fast fast} $corner]
file mkdir [file dirname $report]

# Views
# The lanes are read as their netlists, so only the cells, the SRAMs and the
# PHY come as Liberty.
read_liberty $platform/lib/sg13g2_stdcell_$corner_name.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $platform/lib/${sram}_$sram_corner.lib
}
read_liberty views/cam_phy_$phy_corner.lib

# Both levels' final netlists and parasitics
read_verilog $lane_run/layout/final.v
read_verilog $top_run/layout/final.v
link_design gatun_rect
read_spef $top_run/parasitics/$corner_name.spef
set lanes {}
foreach cell [get_cells -filter "ref_name == rect_lane" u_lane*] {
    lappend lanes [get_full_name $cell]
}
set lanes [lsort $lanes]
if {[llength $lanes] != 4} {
    error "flat_timing: found lanes {$lanes}, not four"
}
foreach lane $lanes {
    read_spef -path $lane $lane_run/parasitics/$corner_name.spef
}

# The top's constraints, with the tree built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Every net must carry extracted parasitics, and every endpoint a constraint.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints -no_clock }
set missing -1
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set missing $count
    }
}
if {$missing < 0} {
    error "flat_timing: no count of unannotated drivers in the annotation report"
}

# A driver whose net has no load, such as an SRAM's unused output bit, has no
# wire to extract.
set unloaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        error "flat_timing: unannotated driver $name is not a pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unloaded
    }
}
set missing [expr {$missing - $unloaded}]

# Slack: setup at the slow corner, hold at the fast one
if {$corner eq "slow"} {
    set check max
    set kind setup
} else {
    set check min
    set kind hold
}
set worst [worst_slack -$check]
set total [total_negative_slack -$check]
set crossing [get_pins -of_objects [get_cells $lanes] -filter "direction != inout"]
set summary [format "flat %s %s: %s WNS %.3f ns, TNS %.3f ns, %d loaded drivers without parasitics, %d without loads" \
    $mode $corner $kind $worst $total $missing $unloaded]
puts $summary

# Summary lines, in the log and in the report
proc note {line} {
    puts $line
    set out [open $::report a]
    puts $out $line
    close $out
}

set out [open $report w]
puts $out $summary
puts $out $annotation
puts $out [string trim $unconstrained]
close $out
report_checks -path_delay $check -group_path_count 5 -format end >> $report
report_checks -path_delay $check -through $crossing -group_path_count 5 -format end >> $report
report_checks -path_delay $check -through $crossing -fields {slew cap} -digits 3 >> $report
report_checks -path_delay $check -fields {slew cap} -digits 3 >> $report

# Worst path across the lane boundary
set path [lindex [find_timing_paths -through $crossing -path_delay $check -group_path_count 1 -sort_by_slack] 0]
note [format "flat %s %s: %s WNS %.3f ns across the lane boundary, %s to %s" $mode $corner $kind \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

# Worst path to or from each group of top ports
# Clocks and resets are left out, since a reset is bounded by one core period
# and not by its interface's budget.
set clock_ports [get_ports -quiet {clk ring_clk rst_n cam_rst_n ring_rst_n}]
foreach group {gp_* pix_* pose_* ring_*} {
    set ports [get_ports -quiet $group]
    if {![llength $ports]} {
        error "flat_timing: no ports $group"
    }
    foreach {direction option} {input -from output -to} {
        set chosen {}
        foreach port [get_ports -quiet $group -filter "direction == $direction"] {
            if {[lsearch -exact $clock_ports $port] < 0} {
                lappend chosen $port
            }
        }
        if {![llength $chosen]} {
            continue
        }
        set paths [find_timing_paths $option $chosen -path_delay $check -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            error "flat_timing: no timed path $option $group ($direction)"
        }
        set path [lindex $paths 0]
        note [format "flat %s %s: %s WNS %.3f ns %s %s, %s" $mode $corner $kind [get_property $path slack] \
            [string trimleft $option -] $group [get_full_name [get_property $path endpoint]]]
        report_checks -path_delay $check $option $chosen -fields {slew cap} -digits 3 >> $report
    }
}

# Lane port budgets
# Each lane port is split where it crosses, at the lane's pin, and each side is
# held to its share of the period from the mean clock arrival at the lane's
# registers, as the lane's own constraints count it. The net that crosses
# counts to the top. The top's shares come from the lane's sign-off settings
# (FLAT_SHARES, as scripts/lane_shares.py prints them), where a later entry
# overrides an earlier one.
set period [get_property [get_clocks clk] period]
set shares [setting FLAT_SHARES ""]
if {![llength $shares]} {
    error "flat_timing: FLAT_SHARES gives no lane port budget"
}
proc top_share {port direction} {
    set share ""
    foreach element $::shares {
        lassign $element mode element_direction patterns value
        if {$mode ne $::mode || $element_direction ne $direction} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                set share $value
            }
        }
    }
    if {$share eq ""} {
        error "flat_timing: no budget for lane port $port ($direction) in $::mode mode"
    }
    return $share
}

# A pin that no path reaches, such as one held by case analysis, reads infinite.
proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc mean_clock_arrival_at {lane} {
    set total 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![string match $lane/* [get_full_name $cell]] || [get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![finite $early] || ![finite $late]} {
            continue
        }
        set total [expr {$total + ($early + $late) / 2.0}]
        incr count
    }
    if {!$count} {
        error "flat_timing: no clocked register in $lane"
    }
    return [expr {$total / $count}]
}

set lane_clock {}
foreach lane $lanes {
    dict set lane_clock $lane [mean_clock_arrival_at $lane]
}

# {count {lane_slack pin} {top_slack pin}} over the pins of a group
proc side_slacks {pattern direction} {
    global lanes lane_clock check period
    set worst_lane ""
    set worst_top ""
    set count 0
    set shares {}
    foreach lane $lanes {
        set clock [dict get $lane_clock $lane]
        foreach pin [get_pins -quiet $lane/$pattern -filter "direction == $direction"] {
            set share [top_share [string range [get_full_name $pin] [string length $lane/] end] $direction]
            if {$share ni $shares} {
                lappend shares $share
            }
            if {$direction eq "output"} {
                set share [expr {1.0 - $share}]
            }
            set arrival [get_property $pin arrival_$check]
            set slack [get_property $pin slack_$check]
            if {![finite $arrival] || ![finite $slack]} {
                continue
            }
            incr count
            if {$check eq "max"} {
                set border [expr {$clock + $share * $period}]
                set used [expr {$border - $arrival}]
            } else {
                set used [expr {$arrival - $clock}]
            }
            if {$direction eq "input"} {
                set top $used
                set side [expr {$slack - $top}]
            } else {
                set side $used
                set top [expr {$slack - $side}]
            }
            set name [get_full_name $pin]
            if {$worst_lane eq "" || $side < [lindex $worst_lane 0]} {
                set worst_lane [list $side $name]
            }
            if {$worst_top eq "" || $top < [lindex $worst_top 0]} {
                set worst_top [list $top $name]
            }
        }
    }
    return [list $count $worst_lane $worst_top $shares]
}

set over_budget {}
foreach group {pt_* pose_* cfg_* fetch_req_* fetch_rsp_* res_* rst_n strip_restart cam_stopped scan_* test_mode} {
    if {![llength [get_pins -quiet [lindex $lanes 0]/$group]]} {
        error "flat_timing: no lane pins $group"
    }
    foreach direction {input output} {
        if {![llength [get_pins -quiet [lindex $lanes 0]/$group -filter "direction == $direction"]]} {
            continue
        }
        lassign [side_slacks $group $direction] count worst_lane worst_top group_shares
        if {!$count} {
            note [format "flat %s %s: %s lane %s %s, no timed path" $mode $corner $kind $group $direction]
            continue
        }
        note [format "flat %s %s: %s lane %s %s, top's share %s%%, lane side %.3f ns, top side %.3f ns over %d pins (%s; %s)" \
            $mode $corner $kind $group $direction [join [lmap share $group_shares {format %.0f [expr {100.0 * $share}]}] /] \
            [lindex $worst_lane 0] [lindex $worst_top 0] $count [lindex $worst_lane 1] [lindex $worst_top 1]]
        if {$check eq "max" && [lindex $worst_top 0] < 0} {
            lappend over_budget [format "%s %s %.3f ns" $group $direction [lindex $worst_top 0]]
        }
    }
}

# Fetch return bus into each lane, the widest bus across the center
foreach lane $lanes {
    set pins [get_pins $lane/fetch_rsp_*]
    set paths [find_timing_paths -through $pins -path_delay $check -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "flat_timing: no timed path through $lane/fetch_rsp_*"
    }
    set path [lindex $paths 0]
    note [format "flat %s %s: %s WNS %.3f ns on the fetch return bus to %s, %s to %s" $mode $corner $kind \
        [get_property $path slack] $lane [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay $check -through $pins -fields {slew cap} -digits 3 >> $report
}

set problems {}
if {$missing} {
    lappend problems "$missing drivers have no extracted parasitics"
}
if {[string trim $unconstrained] ne ""} {
    lappend problems "endpoints are unconstrained"
}
if {$worst < 0} {
    lappend problems [format "%s misses by %.3f ns" $kind [expr {-$worst}]]
}
if {[llength $over_budget]} {
    lappend problems "the top's side of lane ports is over its share: [join $over_budget {, }]"
}
if {[llength $problems]} {
    error "flat_timing: [join $problems {; }]; see $report"
}
