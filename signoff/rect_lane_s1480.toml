# Gatun-RECT lane partition, the 1,480 um strip
include = "signoff/rect_lane.limits.toml"
design = "designs/rect_lane_s1480.json"

[files]
synth = "build/rect_lane_s1480/1_synth.v"
def = "build/rect_lane_s1480/6_final.def"
gds = "build/rect_lane_s1480/rect_lane.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The lane is tested where it stands, in the top's bench, which holds the line cache
# and the camera PHY's model.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "cam_phy"
lef = "views/cam_phy.lef"
lib = { slow = "views/cam_phy_slow.lib", typical = "views/cam_phy_typ.lib", fast = "views/cam_phy_fast.lib" }
model = ["tb/cam_phy_pkg.sv", "tb/cam_phy_model.sv"]

# The SRAM views give the read data outputs a load limit of 6.4e-14 in a library
# counted in pF. The SDC holds them to 0.064 pF, the end of the views' own load tables.
[[timing.macro_pin]]
name = ["u_pose_table.u_*_table.u_macro/A_DOUT*"]
reason = "the kit's limit is written in farads in a library counted in picofarads"

[[mode]]
name = "func"
sdc = ["constraints/rect_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rect_lane_shift.sdc"]

# The lane alone, with a result sink that raises res_ready only after res_valid.
# In the top the reorder buffer holds res_ready high, so only this bench sees the
# lane's result port wait.
[[extra_bench]]
top = "lane_result_tb"
files = ["tb/lane_result_tb.sv"]
plusargs = ["+test=result_sink"]

# Port budgets
# Every lane port is registered beside its pin, and so is every top port, so a lane port
# splits the period evenly between the lane and the top's register and wire, except where
# the top's wires cross the strip to all four lanes or climb to the spine or the north
# edge: there the top takes 60 to 75% (flat timing across both levels, R08).
[[timing.port]]
name = ["pt_*", "pose_*", "cfg_*", "strip_restart", "cam_stopped", "fetch_*", "res_*", "rst_n", "scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["pose_valid", "pose_data*", "pose_index*", "pose_table"]
modes = ["func"]
input_pct = [0.0, 75.0]

[[timing.port]]
name = ["cfg_*", "scan_in*", "scan_en"]
modes = ["func"]
input_pct = [0.0, 70.0]

[[timing.port]]
name = ["strip_restart", "cam_stopped", "fetch_rsp_*"]
modes = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = ["fetch_req_valid", "fetch_req_line*", "fetch_req_col*"]
modes = ["func"]
output_pct = [0.0, 70.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0.0, 70.0]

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
# In functional mode rst_n is released by the lane's reset stage in the top, a register
# after the core synchronizer, and is timed as a synchronous input. In test mode the top
# bypasses both.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the top's reset synchronizer and the lane's reset stage, so that scan controls the reset"

# The lane has no synchronizer, reset stage or test multiplexer of its own.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's reset is released by a register stage in the top, which holds the test-mode bypass, so the lane needs none"

# Decks
# The lane is far over 10,000 cells, so the kit's extra rules, which run on one core,
# are left to the release as the kit's own flow does.
[decks]
extra_rules = false

# Power
# The power check prices the workload's busy span, from the first point accepted to the
# last result, as the workload run prints them (FIGURE workload_from_ns and
# workload_to_ns): sustained operation, with the camera, the line cache and every lane
# at work. The run's idle start and end are left out; the integration notes, Power,
# give the whole run as a row of its own.
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# Goals
# Power recovery: over the busy span, at the typical corner, 20% below release 1.1's
# 22.23 mW in the same span
[[goal]]
figure = "power_mw"
max = 17.78
