# Gatun-RECT top: design, views and settings by stage

source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]

set top gatun_rect
set results [flow::env RESULTS_DIR build/gatun_rect]
file mkdir $results
set_thread_count [flow::env THREADS 4]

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

# The SRAM view states its output load limit as 6.4e-14 in a library counted in
# pF, which no driver meets and which stops repair. The flow reads a run-time
# copy with 0.064 pF, the end of the view's own load tables.
set sram_view $results/views/${line_cache_sram}_slow_1p08V_125C.lib
file mkdir [file dirname $sram_view]
set source [open $platform/lib/${line_cache_sram}_slow_1p08V_125C.lib]
set copy [open $sram_view w]
puts -nonewline $copy [string map {{max_capacitance  : "6.4e-14"} {max_capacitance  : "0.064"}} [read $source]]
close $source
close $copy

set libs_slow [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_view \
    $lane_views/rect_lane_slow.lib \
    $phy_views/cam_phy_slow.lib]
set netlist [flow::env TOP_NETLIST $results/1_synth.v]
set sdc [flow::env TOP_SDC constraints/gatun_rect_func.sdc]
set rc_settings $platform/setRC.tcl
set supply_nets {VDD VSS VDDA VSSA}

# Cells kept out of placement and repair
# The clock gates are instantiated by the RTL only, and the scan flops come
# from the swap after the floorplan.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_* sg13g2_sdfbbp_*}

# Floorplan
set lane_channel 40.0
set edge_margin 20.0
set east_margin 20.0
set phy_column 415.0
set phy_keepout 15.0
set phy_pin_grid 3.36
set sram_gap 20.0
set pair_channel 80.0
set spine_width 300.0
set signal_layers Metal2-Metal5
set west_column_cells {
    u_cam_clk_mux.* u_capture_reset.* u_image_store.u_capture.* u_image_store.u_packer.*
    u_image_store.u_fifo.* u_image_store.u_clear.* u_image_store.u_writer.near_*
    u_image_store.u_writer.in_frame* u_image_store.u_writer.word_count* u_image_store.u_writer.u_near_gate.*
}
set channel_cells {u_image_store.u_writer.far_* u_image_store.u_writer.u_far_gate.*}

# Power grid
set rail_width 0.44
set top1_width 6.0
set top1_pitch 75.6
set top2_width 10.0
set top2_pitch 80.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set supply_pin_length 10.0

# Scan
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set clock_gate_cells {sg13g2_slgcp_1}
set scan_band 60.0
set scan_group_gap 300.0

# Placement
set place_density 0.62
set setup_target -0.43
