# Gatun-RECT top: settings of the 125 MHz grade, over those of setup.tcl

# The scan enable's paths into the capture domain take 8.4 ns, over the 8.0 ns core
# period that bounds them as a crossing while the flow leaves the enable free, and
# repair worked on them through every stage. They are bounded by the 40 ns shift
# period, as shift times them.
set scan_enable_capture_ns 40.0

# The inverted test_mode net runs from the spine to the capture logic at the west
# end. Case analysis holds test_mode at 0, so repair never saw its slew, and the
# sign-off's slow extraction, at 1.12 times the nominal capacitance, found 2.837 ns
# against 2.507 ns at an and-gate input. At this grade repair on global routes lifts
# the case analysis and keeps 15% under each slew limit.
set route_slew_margin 15
set route_repair_test_mode 1
