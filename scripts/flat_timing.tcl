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
read_sdc constraints/gatun_rect_$mode.sdc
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

set out [open $report w]
puts $out $summary
puts $out $annotation
puts $out [string trim $unconstrained]
close $out
report_checks -path_delay $check -group_path_count 5 -format end >> $report
report_checks -path_delay $check -through $crossing -group_path_count 5 -format end >> $report
report_checks -path_delay $check -through $crossing -fields {slew cap} -digits 3 >> $report
report_checks -path_delay $check -fields {slew cap} -digits 3 >> $report

# Pose and point ports, which the broadcast and dealer carry to all four lanes
foreach group {pose_* gp_*} {
    set ports [get_ports -quiet $group -filter "direction == input"]
    if {![llength $ports]} {
        error "flat_timing: no input ports $group"
    }
    set paths [find_timing_paths -from $ports -path_delay $check -group_path_count 1]
    if {![llength $paths]} {
        error "flat_timing: no timed path from $group"
    }
    set port_slack [get_property [lindex $paths 0] slack]
    set line [format "flat %s %s: %s WNS %.3f ns from %s" $mode $corner $kind $port_slack $group]
    puts $line
    set out [open $report a]
    puts $out $line
    close $out
    report_checks -path_delay $check -from $ports -fields {slew cap} -digits 3 >> $report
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
if {[llength $problems]} {
    error "flat_timing: [join $problems {; }]; see $report"
}
