# rect_lane: settings by stage

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir .. lib flow.tcl]
source [file join $flow_dir .. lib scan.tcl]
source [file join $flow_dir .. lib spares.tcl]

set design rect_lane
set results [flow::env RESULTS_DIR build/rect_lane]
file mkdir $results

# Views and constraints
set platform [flow::env PLATFORM_DIR]
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set lefs [list \
    $platform/lef/sg13g2_tech.lef \
    $platform/lef/sg13g2_stdcell.lef \
    $platform/lef/$sram_master.lef]

# The SRAM views state their output load limit as 6.4e-14 in a library counted in pF,
# which no driver meets and which stops repair. The flow reads run-time copies with
# 0.064 pF, the end of the views' own load tables, as the SDC holds those pins.
proc sram_view {platform master corner results} {
    set view [file join $results views ${master}_$corner.lib]
    file mkdir [file dirname $view]
    set source [open $platform/lib/${master}_$corner.lib]
    set text [string map {{max_capacitance  : "6.4e-14"} {max_capacitance  : "0.064"}} [read $source]]
    close $source
    set copy [open $view w]
    puts -nonewline $copy $text
    close $copy
    return $view
}
set libs [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        [sram_view $platform $sram_master slow_1p08V_125C $results]] \
    typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        [sram_view $platform $sram_master typ_1p20V_25C $results]] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        [sram_view $platform $sram_master fast_1p32V_m55C $results]]]
set libs_slow [dict get $libs slow]
set rc_settings $platform/setRC.tcl
set rc_rules $platform/rcx_patterns.rules
set sdc [flow::env LANE_SDC constraints/rect_lane_func.sdc]
set shift_sdc [flow::env LANE_SHIFT_SDC constraints/rect_lane_shift.sdc]
set supply_nets {VDD VSS}

# Cells kept out of placement and repair
# Clock gates come from the RTL alone and scan flops from the swap, and latches,
# three-state drivers and the flops with an inverted output have no use here.
set dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_sdfrbp_* sg13g2_sdfbbp_*
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_ebufn_* sg13g2_einvn_*
}

# Floorplan
# The die's height is set for the strip's aspect ratio. Its width follows from the
# utilization target and the scan netlist's area, grown by what placement's repair
# adds. The growth is measured: the placed lane of the frozen RTL held 605,135 um2 of
# cells against 568,334 um2 in the scan netlist at the floorplan (R06), 6.47% more.
set utilization [flow::env LANE_UTILIZATION 52]
set area_growth 0.0647
# The specification's lane outline, which the width never exceeds
set die_area_max 1543200
set die_height [flow::env LANE_HEIGHT 760]
set core_margin 3.0
set site_name CoreSite
set sram_gap 20.0
set sram_halo 10.0
set track_pitch {0.48 0.42}
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Pins, all on the east edge, grouped from north to south in the order of the spine's
# buses. The broadcast pose and camera-model buses come first, nearest the SRAMs.
set pin_layers {Metal3 Metal4}
set pin_corner_keepout 10.0
set pin_groups {
    pose    {pose_valid pose_ready pose_table pose_index* pose_data*}
    config  {cfg_rate* cfg_focal* cfg_center* cfg_sample0*}
    point   {pt_valid pt_ready pt_tag* pt_data*}
    control {clk rst_n test_mode scan_en scan_in* scan_out* strip_restart cam_stopped}
    result  {res_valid res_ready res_tag* res_data*}
    request {fetch_req_valid fetch_req_ready fetch_req_line* fetch_req_col*}
    return  {fetch_rsp_valid fetch_rsp_miss fetch_rsp_data*}
}

# Scan
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_enable scan_en
set clock_gates {sg13g2_slgcp_1}
set scan_chains 2
set scan_band 30.0

# Spare cells
# Each cluster holds the functions that the lane's netlist uses most, a mux and
# a buffer for new paths, and two diodes for antenna mends. Every function cell
# lies within spare_distance of a cluster's center, and the sites are chosen
# spare_allowance nearer to leave room for legalization. A cluster also holds
# a register of the kind the lane uses before its scan swap where a register,
# clock gate or SRAM on clk stands within spare_register_reach. The clock
# gates leave clk itself about 215 sinks, so a spare register elsewhere needs
# a branch of its own, and those made the tree up to 20% dearer and put the
# lane over its power goal (R18). Every function cell then lies within
# spare_register_distance of a spare register.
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
set spare_distance 200.0
set spare_register_distance 1300.0
set spare_register_reach 100.0
set spare_channel_distance 200.0
set spare_allowance 20.0
set spare_channel_allowance 20.0
set spare_keepout 25.0
set spare_channel_gap 40.0
set spare_share {0.8 1.6}

# Power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 3.2
set strap_spacing 4.0
set strap_pitch 60.0
set sram_strap_layer Metal5
set sram_strap_width 2.0
set sram_strap_pitch 12.0

# Placement
# Signals route on Metal2 to Metal5. Metal1 holds the rails and the cells' pins, and
# TopMetal1 only the grid.
set signal_layers Metal2-Metal5
set place_density 0.60

# Repair holds the pose SRAMs' read data nets to sram_output_cap, the end of the
# views' load tables unless the grade's settings ask for less.
set sram_output_cap 0.064
proc limit_sram_outputs {} {
    set outputs [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master"] -filter "direction == output"]
    set_max_capacitance $::sram_output_cap $outputs
}

# Repair holds edges to 0.75 ns at the slow corner. The kit's own limit of 2.5 ns leaves
# the long nets across the lane unbuffered, and these cost about 2 ns of setup.
set repair_max_slew 0.75

# Clock tree
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold 8 sinks. The
# skew bound keeps the tree builder from spending skew on timing.
set cts_cluster_size 8
set cts_max_skew 0.15
set repair_corners {slow fast}

# The pose SRAMs ask up to 0.9 ns of hold on their inputs at the slow corner, and
# extraction took about 25 ps off the placement estimate's hold slack, so hold repair
# keeps 0.1 ns in hand.
set hold_margin 0.1

# Port registers stay within 2% of the period of the mean clock arrival. The clock,
# reset and test inputs reach every register and are left out of that count.
set port_skew_limit [expr {0.02 * 8.695}]
set untimed_ports {clk rst_n scan_en test_mode}

# Routing
# Metal2 carries most pin access, so global routing leaves it a third of its tracks,
# and the upper layers most of theirs.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
# Decap cells break the kit's rule M1.b, so the rows take plain fill only.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Speed grade
# A faster grade keeps these settings and changes some in a file of its own.
set grade [flow::env GRADE 115]
if {$grade ne "115"} {
    source [file join $flow_dir grade_$grade.tcl]
}

# Strip derivative
# The 1,480 um strip keeps these settings too and changes some in a file of its own.
set strip [flow::env STRIP none]
if {$strip ne "none"} {
    source [file join $flow_dir strip_$strip.tcl]
}
