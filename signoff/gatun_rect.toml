# Gatun-RECT top level
include = "signoff/gatun_rect.limits.toml"
design = "$design_json"

# The top runs several times as long as a lane in every tool. At 3 the mutant
# check's proof for mutant 26 was cut off by its time-out on a loaded machine
# (R12); at 10 it finishes, and the check takes no longer.
patience = 10

# The lane's views come from the lane's own flow.
[vars]
design_json = "designs/gatun_rect.json"
lane_views = "build/rect_lane"

[files]
synth = "build/gatun_rect/1_synth.v"
def = "build/gatun_rect/6_final.def"
gds = "build/gatun_rect/gatun_rect.gds"

# Over 10,000 cells the kit's extra rules run on one core for hours, and a
# release leaves them out.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/gatun_rect_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gatun_rect_shift.sdc"]

# Hard macros
[[macro]]
name = "rect_lane"
lef = "$lane_views/rect_lane.lef"
gds = "$lane_views/rect_lane.gds"
lib = { slow = "$lane_views/rect_lane_slow.lib", typical = "$lane_views/rect_lane_typ.lib", fast = "$lane_views/rect_lane_fast.lib" }

[[macro]]
name = "cam_phy"
lef = "views/cam_phy.lef"
lib = { slow = "views/cam_phy_slow.lib", typical = "views/cam_phy_typ.lib", fast = "views/cam_phy_fast.lib" }
model = ["tb/cam_phy_pkg.sv", "tb/cam_phy_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The SRAM views give the read data outputs a load limit of 6.4e-14 in a
# library counted in pF. The SDC holds them to 0.064 pF, the end of the views'
# own load tables.
[[timing.macro_pin]]
name = ["u_image_store.u_cache.g_pair*.u_pair.u_*.u_macro/A_DOUT*"]
reason = "the kit's limit is written in farads in a library counted in picofarads"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[8]", "scan_in[9]", "scan_in[10]", "scan_in[11]", "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]"]
stage = "layout"
reason = "the top's own flops are swapped for scan flops after the floorplan and stitched into chains 8 to 11 after the first global placement"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req", "u_bridge.ack", "u_ring.u_phy_control.phy_enable",
        "u_image_store.u_clear.cam_request", "u_image_store.u_clear.cam_ack", "u_image_store.u_clear.core_ack", "u_image_store.u_clear.core_flag"]
reason = "single-bit request, acknowledge, enable and clear flags, each into a two-flop synchronizer of the receiving domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_image_store.u_fifo.write_gray", "u_image_store.u_fifo.read_gray"]
stages = 3
reason = "the capture FIFO's pointers cross in Gray code, so one bit changes per step"

[[crossing]]
scheme = "qualified"
from = ["u_image_store.u_fifo.g_entry[*].value"]
reason = "a FIFO word is read only once the synchronized write pointer has passed it, and is not written again before the synchronized read pointer has"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_write", "u_bridge.held_address", "u_bridge.held_data"]
reason = "the ring side loads the command only when it starts an access, and no reset clears it; the core side reads it only while its synchronizer shows the request, which ends two clk edges after a ring reset at the latest"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.read_value"]
reason = "the core side loads the read value only on the edge that raises its acknowledge, and no reset clears it; the ring side takes it only after its synchronizer has seen the acknowledge, and the next load waits for the next request"

# Resets
# Shift holds every reset released, so the synchronizers that test_mode
# bypasses see no reset crossing there.
[[crossing]]
scheme = "reset"
from = ["rst_n", "cam_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted at any time and released through the synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.u_sync.q", "u_ring_reset.u_sync.q"]
modes = ["func"]
reason = "each side of the ring-core handshake sees the other domain's reset through a synchronizer of its own, and neither reset clears the held command or the read value: a ring reset drops an access in progress or lets the core apply it whole, and a core reset marks it lost or lets a read complete with the value taken before the reset"

# Supplies
# The feed points are the pins that the power grid puts where its TopMetal2
# straps meet the die edges: VDD and VSS at both ends, VDDA and VSSA at the west
# edge only. They follow the outline, and the floorplan check holds each one
# to a strap of its net.
# The power check prices the workload's busy span, from the first point accepted to the
# last result, as the workload run prints them (FIGURE workload_from_ns and
# workload_to_ns), as at the lane: sustained operation, with the camera, the line cache
# and every lane at work. The integration notes, Power, give the whole run as a row of
# its own.
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
# Feed points: generated by scripts/power_sources.py from the power grid's DEF; do not edit.
sources.VDD = [
    ["TopMetal2", 5, 9.46], ["TopMetal2", 5, 88.53], ["TopMetal2", 5, 167.6],
    ["TopMetal2", 5, 246.67], ["TopMetal2", 5, 325.74], ["TopMetal2", 5, 404.81],
    ["TopMetal2", 5, 483.88], ["TopMetal2", 5, 562.95], ["TopMetal2", 5, 611.44],
    ["TopMetal2", 5, 711.44], ["TopMetal2", 5, 811.44], ["TopMetal2", 5, 911.44],
    ["TopMetal2", 5, 1037.37], ["TopMetal2", 5, 1116.44], ["TopMetal2", 5, 1195.51],
    ["TopMetal2", 5, 1274.58], ["TopMetal2", 5, 1353.65], ["TopMetal2", 5, 1432.72],
    ["TopMetal2", 5, 1511.79], ["TopMetal2", 5, 1590.86], ["TopMetal2", 6659.8, 9.46],
    ["TopMetal2", 6659.8, 88.53], ["TopMetal2", 6659.8, 167.6], ["TopMetal2", 6659.8, 246.67],
    ["TopMetal2", 6659.8, 325.74], ["TopMetal2", 6659.8, 404.81], ["TopMetal2", 6659.8, 483.88],
    ["TopMetal2", 6659.8, 562.95], ["TopMetal2", 6659.8, 642.02], ["TopMetal2", 6659.8, 721.09],
    ["TopMetal2", 6659.8, 800.16], ["TopMetal2", 6659.8, 879.23], ["TopMetal2", 6659.8, 958.3],
    ["TopMetal2", 6659.8, 1037.37], ["TopMetal2", 6659.8, 1116.44], ["TopMetal2", 6659.8, 1195.51],
    ["TopMetal2", 6659.8, 1274.58], ["TopMetal2", 6659.8, 1353.65], ["TopMetal2", 6659.8, 1432.72],
    ["TopMetal2", 6659.8, 1511.79], ["TopMetal2", 6659.8, 1590.86],
]
sources.VSS = [
    ["TopMetal2", 5, 48.995], ["TopMetal2", 5, 128.065], ["TopMetal2", 5, 207.135],
    ["TopMetal2", 5, 286.205], ["TopMetal2", 5, 365.275], ["TopMetal2", 5, 444.345],
    ["TopMetal2", 5, 523.415], ["TopMetal2", 5, 635.44], ["TopMetal2", 5, 735.44],
    ["TopMetal2", 5, 835.44], ["TopMetal2", 5, 935.44], ["TopMetal2", 5, 998.137],
    ["TopMetal2", 5, 1076.905], ["TopMetal2", 5, 1155.975], ["TopMetal2", 5, 1235.045],
    ["TopMetal2", 5, 1314.115], ["TopMetal2", 5, 1393.185], ["TopMetal2", 5, 1472.255],
    ["TopMetal2", 5, 1551.325], ["TopMetal2", 6659.8, 48.995], ["TopMetal2", 6659.8, 128.065],
    ["TopMetal2", 6659.8, 207.135], ["TopMetal2", 6659.8, 286.205], ["TopMetal2", 6659.8, 365.275],
    ["TopMetal2", 6659.8, 444.345], ["TopMetal2", 6659.8, 523.415], ["TopMetal2", 6659.8, 602.485],
    ["TopMetal2", 6659.8, 681.555], ["TopMetal2", 6659.8, 760.625], ["TopMetal2", 6659.8, 814],
    ["TopMetal2", 6659.8, 839.695], ["TopMetal2", 6659.8, 918.765], ["TopMetal2", 6659.8, 997.835],
    ["TopMetal2", 6659.8, 1076.905], ["TopMetal2", 6659.8, 1155.975], ["TopMetal2", 6659.8, 1235.045],
    ["TopMetal2", 6659.8, 1314.115], ["TopMetal2", 6659.8, 1393.185], ["TopMetal2", 6659.8, 1472.255],
    ["TopMetal2", 6659.8, 1551.325],
]
sources.VDDA = [
    ["TopMetal2", 5, 659.44], ["TopMetal2", 5, 759.44], ["TopMetal2", 5, 859.44],
    ["TopMetal2", 5, 959.44],
]
sources.VSSA = [
    ["TopMetal2", 5, 683.44], ["TopMetal2", 5, 783.44], ["TopMetal2", 5, 883.44],
    ["TopMetal2", 5, 983.44],
]
# End of the generated feed points.

# Goals
# Power recovery, over the busy span at the typical corner: four lanes at their goal of
# 17.78 mW (71.12), the top's own cells 20% below release 1.1's 11.85 mW (9.48), and
# the PHY and the line-cache SRAMs as release 1.1 measured them in the same span
# (4.807 + 3.818 mW): 89.225 mW
[[goal]]
figure = "power_mw"
max = 89.2
