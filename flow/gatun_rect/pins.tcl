# Gatun-RECT top: port sides

set spine_range [format "%.2f-%.2f" $spine_x [expr {$spine_x + $spine_gap}]]

# South edge under the spine: ground points and pixels
set_io_pin_constraint -pin_names {gp_valid gp_ready gp_data[*] pix_valid pix_ready pix_data[*]} \
    -region bottom:$spine_range

# North edge over the spine: pose stream, ring, core clock and reset, test
set_io_pin_constraint -pin_names {pose_valid pose_ready pose_data[*] pose_index[*] pose_table
                                  ring_clk ring_rst_n ring_in_valid ring_in_data[*]
                                  ring_out_valid ring_out_data[*]
                                  clk rst_n test_mode scan_en scan_in[*] scan_out[*]} \
    -region top:$spine_range

# North edge, west end: capture reset beside the capture logic
set_io_pin_constraint -pin_names {cam_rst_n} -region top:0-$phy_column

place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks
