# rect_lane: settings of the 125 MHz grade, over those of setup.tcl

# Port registers within 2% of the 8.0 ns period
set port_skew_limit [expr {0.02 * 8.0}]
