# Gatun-RECT lane partition
include = "signoff/rect_lane.limits.toml"
design = "designs/rect_lane.json"

[files]
synth = "build/rect_lane/1_synth.v"
def = "build/rect_lane/3_place.def"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rect_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rect_lane_shift.sdc"]

# Port budgets
# Every lane port is registered beside its pin, and so is every top port, so a lane port
# splits the period evenly between the lane and the top's register and wire.
[[timing.port]]
name = ["pt_*", "pose_*", "cfg_*", "strip_restart", "cam_stopped", "fetch_*", "res_*", "rst_n", "scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# In shift the top holds its scan ports to 40% of the period, which half the period at
# the lane covers with room for the top's wire.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# The top's registers drive the lane as its neighbors drive the top.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement"

# Reset
# In functional mode rst_n is released through the top's synchronizer and is timed as a
# synchronous input. In test mode the top bypasses that synchronizer.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the top's reset synchronizer, so that scan controls the reset"

# The lane has no synchronizer or test multiplexer of its own.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's reset is synchronized in the top, so test mode needs no bypass here"
