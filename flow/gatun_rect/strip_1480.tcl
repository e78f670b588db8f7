# Gatun-RECT top: settings of the 1,480 um strip, over those of setup.tcl

# Floorplan
# The router's gcells are 7.2 um, 15 tracks of 0.48 um. Each SRAM column and
# pair moves by less than a gcell, so that every gcell cut by an SRAM's edge
# keeps at least 3.6 um open beside it. In release 1.4 a column's edge left a
# gcell 1.64 um, and it carried four wires on its three tracks (run record R18).
set route_gcell 7.2
set sram_edge_open 3.6
# The pose broadcast's register that drives the four lanes' cam_stopped pins
# stands in a box this wide at the middle of the four pins.
set stop_register_box 20.0

# Spare cells
# No cluster stands within 100 um of a channel's ends, where the tightest gcell
# of release 1.4's 125 MHz route lay 40 um from a cluster (R18). The channel
# between the west lanes is 2,209 um long, so a cell at its middle is 1,105 um
# from either end and about 1,225 um from the nearest cluster allowed, which
# with the 150 um kept for repair's repeaters needs a reach of 1,400 um.
set spare_mouth_keepout 100.0
set spare_channel_distance 1400.0

# Power grid
# The lanes' channel holds the pattern's VDD strap alone, and the grid
# generator mended VSS there with a 5 um strap 4.48 um from it, under the
# kit's 5 um beside a TopMetal2 line wider than 2.5 um (TM2.bR). The VSS strap
# along the channel is drawn by the flow instead, 5.5 um from the VDD strap.
set channel_strap_width 2.5
set channel_strap_spacing 5.5
