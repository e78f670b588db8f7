# Gatun-RECT top: settings of the 125 MHz grade, over those of setup.tcl

# The scan enable's paths into the capture domain take 8.4 ns, over the 8.0 ns core
# period that bounds them as a crossing while the flow leaves the enable free, and
# repair worked on them through every stage. They are bounded by the 40 ns shift
# period, as shift times them.
set scan_enable_capture_ns 40.0

# An and-gate input that repair left just inside its slew limit on global routes
# came out at 2.837 ns against 2.507 ns in the sign-off's slow extraction, which
# scales the capacitance by 1.12. Repair at this grade keeps 15% under each limit.
set route_slew_margin 15
