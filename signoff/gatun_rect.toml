# Gatun-RECT top level
include = "signoff/gatun_rect.limits.toml"
design = "$design_json"

# The lane's views come from the lane's own flow.
[vars]
design_json = "designs/gatun_rect.json"
lane_views = "build/rect_lane"

[files]
synth = "build/gatun_rect/1_synth.v"
def = "build/gatun_rect/3_place.def"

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
reason = "the ring side holds the command while its request is high, and the core side reads it only after its synchronizer has seen the request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.read_value"]
reason = "the core side holds the read value while it acknowledges, and the ring side takes it only after its synchronizer has seen the acknowledge"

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
reason = "the ring-core handshake sees the other domain's reset through a synchronizer of its own and drops an access in progress"

# Supplies
# The feed points are the pins that the power grid puts where its TopMetal2
# straps meet the die edges: VDD and VSS at both ends, VDDA and VSSA at the west
# edge only. They follow the outline, and the floorplan check holds each one
# to a strap of its net.
[power]
sources.VDD = [
    ["TopMetal2", 5.0, 5.355], ["TopMetal2", 5.0, 84.145], ["TopMetal2", 5.0, 162.935],
    ["TopMetal2", 5.0, 241.725], ["TopMetal2", 5.0, 320.515], ["TopMetal2", 5.0, 399.305],
    ["TopMetal2", 5.0, 450.16], ["TopMetal2", 5.0, 550.16], ["TopMetal2", 5.0, 650.16],
    ["TopMetal2", 5.0, 750.16], ["TopMetal2", 5.0, 872.045], ["TopMetal2", 5.0, 950.835],
    ["TopMetal2", 5.0, 1029.625], ["TopMetal2", 5.0, 1108.415], ["TopMetal2", 5.0, 1187.205],
    ["TopMetal2", 5.0, 1265.995], ["TopMetal2", 6039.16, 5.355], ["TopMetal2", 6039.16, 84.145],
    ["TopMetal2", 6039.16, 162.935], ["TopMetal2", 6039.16, 241.725], ["TopMetal2", 6039.16, 320.515],
    ["TopMetal2", 6039.16, 399.305], ["TopMetal2", 6039.16, 478.095], ["TopMetal2", 6039.16, 556.885],
    ["TopMetal2", 6039.16, 635.675], ["TopMetal2", 6039.16, 714.465], ["TopMetal2", 6039.16, 793.255],
    ["TopMetal2", 6039.16, 872.045], ["TopMetal2", 6039.16, 950.835], ["TopMetal2", 6039.16, 1029.625],
    ["TopMetal2", 6039.16, 1108.415], ["TopMetal2", 6039.16, 1187.205], ["TopMetal2", 6039.16, 1265.995],
]
sources.VSS = [
    ["TopMetal2", 5.0, 44.75], ["TopMetal2", 5.0, 123.54], ["TopMetal2", 5.0, 202.33],
    ["TopMetal2", 5.0, 281.12], ["TopMetal2", 5.0, 359.91], ["TopMetal2", 5.0, 474.16],
    ["TopMetal2", 5.0, 574.16], ["TopMetal2", 5.0, 674.16], ["TopMetal2", 5.0, 774.16],
    ["TopMetal2", 5.0, 911.44], ["TopMetal2", 5.0, 990.23], ["TopMetal2", 5.0, 1069.02],
    ["TopMetal2", 5.0, 1147.81], ["TopMetal2", 5.0, 1226.6], ["TopMetal2", 6039.16, 44.75],
    ["TopMetal2", 6039.16, 123.54], ["TopMetal2", 6039.16, 202.33], ["TopMetal2", 6039.16, 281.12],
    ["TopMetal2", 6039.16, 359.91], ["TopMetal2", 6039.16, 438.7], ["TopMetal2", 6039.16, 517.49],
    ["TopMetal2", 6039.16, 596.28], ["TopMetal2", 6039.16, 650.0], ["TopMetal2", 6039.16, 675.07],
    ["TopMetal2", 6039.16, 753.86], ["TopMetal2", 6039.16, 832.65], ["TopMetal2", 6039.16, 911.44],
    ["TopMetal2", 6039.16, 990.23], ["TopMetal2", 6039.16, 1069.02], ["TopMetal2", 6039.16, 1147.81],
    ["TopMetal2", 6039.16, 1226.6], ["TopMetal2", 6039.16, 1278.0],
]
sources.VDDA = [
    ["TopMetal2", 5.0, 498.16], ["TopMetal2", 5.0, 598.16], ["TopMetal2", 5.0, 698.16],
    ["TopMetal2", 5.0, 798.16],
]
sources.VSSA = [
    ["TopMetal2", 5.0, 522.16], ["TopMetal2", 5.0, 622.16], ["TopMetal2", 5.0, 722.16],
    ["TopMetal2", 5.0, 822.16],
]
