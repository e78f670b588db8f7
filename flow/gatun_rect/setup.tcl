# Gatun-RECT top: design, views and settings by stage

source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib spares.tcl]

set top gatun_rect
set results [flow::env RESULTS_DIR build/gatun_rect]
file mkdir $results

# Views
set platform [flow::env PLATFORM_DIR /opt/orfs/flow/platforms/ihp-sg13g2]
set lane_views [flow::env LANE_VIEWS build/rect_lane]
set phy_views [flow::env PHY_VIEWS views]
set line_cache_sram RM_IHPSG13_1P_512x64_c2_bm_bist
set lefs [list \
    $platform/lef/sg13g2_tech.lef \
    $platform/lef/sg13g2_stdcell.lef \
    $platform/lef/$line_cache_sram.lef \
    $lane_views/rect_lane.lef \
    $phy_views/cam_phy.lef]

# The SRAM views state their output load limit as 6.4e-14 in libraries counted
# in pF, which no driver meets and which stops repair. The flow reads run-time
# copies with 0.064 pF, the end of the views' own load tables.
file mkdir $results/views
set libs {}
foreach {corner cells sram} {
    slow slow_1p08V_125C slow_1p08V_125C
    typ typ_1p20V_25C typ_1p20V_25C
    fast fast_1p32V_m40C fast_1p32V_m55C
} {
    set sram_view $results/views/${line_cache_sram}_$sram.lib
    set source [open $platform/lib/${line_cache_sram}_$sram.lib]
    set copy [open $sram_view w]
    puts -nonewline $copy [string map {{max_capacitance  : "6.4e-14"} {max_capacitance  : "0.064"}} [read $source]]
    close $source
    close $copy
    dict set libs $corner [list \
        $platform/lib/sg13g2_stdcell_$cells.lib \
        $sram_view \
        $lane_views/rect_lane_$corner.lib \
        $phy_views/cam_phy_$corner.lib]
}
set libs_slow [dict get $libs slow]
set rc_rules $platform/rcx_patterns.rules
set netlist [flow::env TOP_NETLIST $results/1_synth.v]
set sdc [flow::env TOP_SDC constraints/gatun_rect_func.sdc]
set shift_sdc [flow::env TOP_SHIFT_SDC constraints/gatun_rect_shift.sdc]
set rc_settings $platform/setRC.tcl
set supply_nets {VDD VSS VDDA VSSA}

# From the clock tree on, every stage times setup and hold at both corners.
# The SDC counts port budgets from the tree's mean arrival once
# clock_tree_built is set.
namespace eval top {}
proc top::load {stage {tree_built 1}} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [dict get $::libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db [flow::result $stage.odb]
    set ::clock_tree_built $tree_built
    flow::read_constraints
    top::free_scan_enable
}

# Scan enable is left free in the flow so that the shift paths and the enable's
# buffer tree are built and repaired with the rest; the sign-off modes hold it.
# Its paths into the capture domain then count as a crossing from clk, bounded
# at one core period, though the functional mode holds the enable and shift
# clocks the capture flops from clk at the shift period. A grade whose period
# they miss bounds them by scan_enable_capture_ns instead.
proc top::free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    if {[info exists ::scan_enable_capture_ns]} {
        set_max_delay -ignore_clock_latency $::scan_enable_capture_ns \
            -from [get_ports scan_en] -to [get_clocks cam_clk]
    }
}

# Gcells over capacity, as listed in the router's congestion report
proc top::overflow {file} {
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

# Setup at slow, hold at both corners, and where the clocks arrive
proc top::report_stage {stage} {
    set setup_wns [worst_slack -max -scene slow]
    set setup_tns [total_negative_slack -max -scene slow]
    set hold_fast [worst_slack -min -scene fast]
    set hold_slow [worst_slack -min -scene slow]
    set summary [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns fast, %.3f ns slow, utilization %.1f%%, cells %d" \
        $stage $setup_wns $setup_tns $hold_fast $hold_slow [flow::utilization] [llength [get_cells *]]]
    puts $summary

    set file [flow::report ${stage}_timing.rpt]
    set out [open $file w]
    puts $out $summary
    foreach clock {clk cam_clk ring_clk} {
        foreach corner {slow fast} {
            puts $out [format "%s: %s registers at %.3f ns on average, %s corner" $stage $clock [mean_clock_arrival $clock $corner] $corner]
        }
    }
    close $out
    foreach pin [get_pins -quiet {u_lane*/clk */A_CLK}] {
        report_arrival -scene slow $pin >> $file
    }
    report_clock_skew -scenes slow >> $file
    report_clock_skew -hold -scenes fast >> $file
    report_checks -path_delay max -scene slow -group_path_count 3 -format end >> $file
    report_checks -path_delay min -scene fast -group_path_count 3 -format end >> $file
    report_checks -path_delay min -scene slow -group_path_count 3 -format end >> $file
    report_checks -path_delay max -scene slow -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $file
    report_checks -path_delay min -scene fast -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    return [list $setup_wns $setup_tns $hold_fast $hold_slow]
}

# Cells kept out of placement and repair
# The clock gates are instantiated by the RTL only, and the scan flops come
# from the swap after the floorplan.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_* sg13g2_sdfbbp_*}

# Floorplan
set core_inset 2.0
set lane_channel 40.0
set edge_margin 20.0
set east_margin 20.0
set phy_column 415.0
set phy_keepout 15.0
set phy_pin_grid 3.36
# Wires between the lanes' pins behind the SRAM pairs and the rest of the
# center can only climb past the pairs in the corridors between the lanes and
# the SRAM columns, or in the spine, since the SRAMs close Metal2 to Metal4.
# At 20 um the corridors overflowed by twice their tracks, and 140 um leaves
# the global route clean. The pair channels carry the SRAM pins, the bank
# registers, and the lane buses that cross the SRAM columns below Metal5. At
# 120 um, and again at 140 um, the half of a channel nearer the spine's middle
# carried 22 to 26 wires on 23 tracks in every gcell along it, while the
# other half was at half use, and a gcell at the spine end overflowed; 160 um.
set sram_gap 140.0
set pair_channel 160.0
# The pair channels open into the spine, which needs 340 um so that their
# wires can spread at its edges.
set spine_width 340.0
set signal_layers Metal2-Metal5
set west_column_cells {
    u_cam_clk_mux.* u_capture_reset.* u_image_store.u_capture.* u_image_store.u_packer.*
    u_image_store.u_fifo.* u_image_store.u_clear.* u_image_store.u_writer.near_*
    u_image_store.u_writer.in_frame* u_image_store.u_writer.word_count* u_image_store.u_writer.u_near_gate.*
}
set channel_cells {u_image_store.u_writer.far_* u_image_store.u_writer.u_far_gate.*}
# Each lane's reset stage stands in a box this wide, this far out from the
# lane's rst_n pin, past the rows' keep-out at the lane's side.
set reset_stage_box 20.0
set reset_stage_gap 10.0

# Power grid
set rail_width 0.44
set top1_width 6.0
set top1_pitch 75.6
set top2_width 10.0
set top2_pitch 80.0
# The kit's recommended rule TM2.bR: beside a TopMetal2 line wider than
# 5.0 um, over a run of more than 50.0 um, the space is 5.0 um or more.
set top2_wide_width 5.0
set top2_wide_run 50.0
set top2_wide_space 5.0
# The grid stage draws straps back to that spacing; 0 leaves them as the grid
# generator drew them, for the check's bad input only.
set top2_wide_mend [flow::env TOP2_WIDE_MEND 1]
set rail_via_columns 2
# Metal5 is the only signal layer over the SRAMs, so their straps on it stand
# 60 um apart, which still crosses every supply pin of the macro three times.
set sram_strap_width 2.0
set sram_strap_pitch 60.0
set supply_pin_length 10.0

# Scan
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set clock_gate_cells {sg13g2_slgcp_1}
set scan_band 60.0
set scan_group_gap 300.0

# Spare cells
# The top's netlist uses the lane's functions most too, so its clusters hold the
# lane's mix. The top's cells lie in the west column, in the corridors and
# channels around the line cache and in the spine, which at about one cluster
# for each 1,500 cells leaves each within 600 um of a cluster. None goes in a
# channel between two lanes or between a lane and the die's edge. Those are up
# to 2,021 um long, so a cell midway is about 1,010 um from a cluster at either
# end, and 1,250 um leaves room for a cluster standing off the channel's line.
# Repair adds repeaters in the channels after this step, so their cells are
# covered 150 um nearer, which brings clusters to the channels' ends. A cluster
# holds a register where one is needed to leave every cell within 600 um of a
# spare register, in the cluster nearest to a sink already on clk. The top's
# power goal has room for the branches that the tree builder adds for them.
set spare_mix {
    nand2 sg13g2_nand2_1
    nor2 sg13g2_nor2_1
    inv_0 sg13g2_inv_1
    inv_1 sg13g2_inv_1
    aoi sg13g2_a22oi_1
    oai sg13g2_o21ai_1
    mux sg13g2_mux2_1
    xnor sg13g2_xnor2_1
    buf sg13g2_buf_4
    flop sg13g2_dfrbpq_1
    diode_0 sg13g2_antennanp
    diode_1 sg13g2_antennanp
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 8
set spare_distance 600.0
set spare_register_distance 600.0
set spare_register_reach 0.0
set spare_channel_distance 1250.0
set spare_allowance 20.0
set spare_channel_allowance 150.0
set spare_keepout 25.0
set spare_channel_gap 40.0
set spare_share {0.8 1.6}

# Placement
set place_density 0.62
set setup_target -0.43

# Clock tree
set cts_max_skew 0.15
set cts_ndr half
set setup_margin 0.0
set hold_margin 0.1

# Routing
# Repair on global routes: slew margin in percent of each pin's limit, and whether
# it also repairs the nets of test_mode, whose case analysis leaves their slews out
set route_slew_margin 0
set route_repair_test_mode 0
# The global route holds a share of each layer's tracks back for pin access.
# The kit's own flow holds 5%. We held 30% of Metal2 and Metal3 from the first
# top route on. At the strip of RTL freeze the spine ends of the pair channels
# and the lane corners stayed one track over that count in one to three
# gcells, with free tracks on each by the router's own word, and every
# detailed route so far finished without a marker. A fifth leaves the global
# route with no gcell over (run record R08). No pin of a cell, SRAM, lane, PHY
# or port lies on Metal5, so none of it is held back (run record R07). On Metal4
# only the top's ports have pins, along the north and south edges, so the spine
# between the SRAM columns holds none back: after the clock gates of run record
# R14 one gcell there, at the corner of an SRAM, took three wires on its two
# Metal4 tracks with a tenth held. Freeing Metal4 over the whole strip instead
# let the router run a lane's pose bit 1,070 um up the corridor on Metal4,
# over the antenna limit.
set adjust_metal2 0.2
set adjust_metal3 0.2
set adjust_metal4 0.1
set adjust_metal4_spine 0.0
set adjust_metal5 0.0
# The router ended its rounds early with a track or two over capacity, and it
# gives up no rounds once their count is given.
set route_iterations 100
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Speed grade
# A faster grade keeps these settings and changes some in a file of its own.
set grade [flow::env GRADE 115]
if {$grade ne "115"} {
    source [file join [file dirname [info script]] grade_$grade.tcl]
}

# Strip derivative
# The 1,480 um strip keeps these settings too and changes some in a file of its own.
set strip [flow::env STRIP none]
if {$strip ne "none"} {
    source [file join [file dirname [info script]] strip_$strip.tcl]
}
