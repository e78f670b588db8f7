# rect_lane: settings of the 1,480 um strip, over those of setup.tcl
# The lane's height (694.8 um, 182 rows) comes from make as LANE_HEIGHT.

# Spare cells
# The lane is 188 um longer than release 1.4's, whose farthest cell lay 1,215
# um from a spare register, at the west end, away from the clock's own sinks
# in the east half. The reach to a spare register grows by the same length.
set spare_register_distance 1500.0
