# rect_lane: settings of the 125 MHz grade, over those of setup.tcl

# Port registers within 2% of the 8.0 ns period
set port_skew_limit [expr {0.02 * 8.0}]

# Extraction gave 68 fF on a pose SRAM's read data net that repair had held to
# its 64 fF limit by the placement estimate (R18), so repair keeps them 10% under.
set sram_output_cap 0.058
