Gatun-RECT integration notes
============================

Gatun-RECT is delivered as one hard block, ``gatun_rect``, with four
hardened ``rect_lane`` partitions inside it and the camera PHY ``cam_phy``
placed against its west edge. The chip places it as a strip between the
navigation CPU cluster (north) and the map-matching correlator (south),
with its long edges shared with those neighbours. The strip is
6,666.72 x 1,602.72 um and each lane 2,021.28 x 760 um (runs T3 and L3 in
Results).

Pins and neighbours
-------------------

Ground points in and pixels out are on the south edge under the center of
the strip, timed to the correlator's budgets (inputs arrive 3.9 ns after
the clock, outputs must be valid 4.35 ns before the next one). Pose,
register ring, clock, resets and test are on the north edge, with
``cam_rst_n`` at its west end. Every port is driven from or received by a
register beside its pin. Neighbours drive inputs with the strength of
``sg13g2_buf_4`` and load outputs with 20 fF.

Power
-----

Core VDD and VSS enter on TopMetal2 straps at both ends of the strip. The
PHY's analog supply VDDA/VSSA (1.2 V, 8 mA) has its own TopMetal2 straps
over the PHY, fed from its own points on the west edge; it must never be
joined to VDD or VSS. The PHY also draws 4 mA from core VDD. The top's
share of the VDDA drop is 0.5% and the PHY's own 1.5%. The drops and the
power of both levels are in Results.

Clocks and resets
-----------------

``clk`` (115 MHz) and ``ring_clk`` (20 MHz) are asynchronous to each other
and to the PHY's forwarded 25 MHz clock. Each of ``rst_n``, ``cam_rst_n``
and ``ring_rst_n`` can be asserted at any time, alone or together; the
interface document says what each does. After power-up all three must be
asserted at least once.

Operation
---------

1. Release the resets, write the camera model (``RATE``, ``FOCAL``,
   ``CENTER``, ``SAMPLE0``) over the ring, and set ``PHY_TRIM``.
2. Set ``PHY_ENABLE``. The camera's first frame start begins a strip whose
   first line is ``8 * SAMPLE0``.
3. Send pose samples in order, starting at ``SAMPLE0``, at least 8 lines
   ahead of the camera.
4. Send ground points; results come back in the same order.

A camera-model write during traffic is legal: the block stops taking points
until the outstanding ones have finished, applies the write and goes on.
``SAMPLE0`` must be changed only while the camera is stopped, and
``PHY_TRIM`` only while ``PHY_ENABLE`` is 0.

Test
----

Twelve scan chains, ``scan_in[11:0]`` to ``scan_out[11:0]``, shift at
25 MHz with ``test_mode`` and ``scan_en`` high. ``test_mode`` clocks the
capture domain from ``clk`` and holds the PHY disabled.

With ``test_mode`` high and ``scan_en`` low the design runs functional
patterns cycle for cycle from a reset: the resets pass straight through,
the pose port stays closed, every point ends as a stopped miss, and its
result leaves at an edge fixed by its context. The interface document gives
the edges (Test, Test mode at the ports), and the ring run of the bench
checks them.

Chain 8 begins with the capture domain's falling-edge flops. Its scan input
must change while ``clk`` is low: a change just after the rising edge, which
the shift mode's input delay allows, is taken by the head flop half a cycle
early, and the chain then shifts in one cycle fewer than its 629 flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 7 (two in each lane)
     - ``clk``
     - 2,554
   * - 8 (capture domain, falling-edge flops first)
     - ``clk`` through the test clock mux
     - 629
   * - 9 (ring domain)
     - ``ring_clk``
     - 173
   * - 10, 11 (core)
     - ``clk``
     - 2,229

The chain lengths are those of release 1.7's layouts at every grade and
strip (R21), and the scan shift check took every chain through in as many
cycles as it has flops.

The spare registers of both levels (Spare cells) are outside the chains,
so scan neither loads nor observes them.

Spare cells
-----------

From release 1.4 each lane and the top carry clusters of spare cells in
their base layers, for a later change made in the metal layers alone. A
cluster holds two-input NAND and NOR gates, two inverters, an ``a22oi``, an
``o21ai``, a 2:1 mux, an XNOR, a ``buf_4``, two antenna diodes and the tie
cells that hold all their inputs, and some clusters a reset register
(``dfrbpq_1``) too: 14 or 16 cells. The plan's section Spare cells gives
the mix and the reasons for it.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters, with a register
     - Cells
     - Where
     - Every function cell within
   * - ``rect_lane``, 115 MHz
     - 30, 8
     - 436
     - on a lattice over the rows below the SRAMs and the east end; the
       registers beside clock gates, ungated registers or SRAMs on ``clk``
     - 200 um of a cluster's center, 1,300 um of a spare register
   * - ``rect_lane``, 125 MHz
     - 31, 9
     - 452
     - as at 115 MHz
     - as at 115 MHz
   * - ``gatun_rect``, 115 MHz
     - 16, 14
     - 252
     - west column by the capture and row writer, the corridors and SRAM
       columns, the spine by the arbiter, aligner, dealer and reorder buffer
     - 600 um of a cluster and of a spare register, and 1,250 um for the
       cells in the channels between the lanes and along the lanes' outer
       edges
   * - ``gatun_rect``, 125 MHz
     - 16, 15
     - 254
     - as at 115 MHz
     - as at 115 MHz

The instances are ``spare_NN_ROLE`` (``spare_07_mux``, ``spare_07_flop``,
``spare_07_tie_low_0``) in the final netlists. Every gate and diode input
and the register's data input are on the cluster's ``spare_NN_low_K``
nets, the register's reset on ``spare_NN_high``, and no output has a net.
The register's clock pin is on the core clock tree, below no clock gate, so
its clock is balanced already. It holds 0 and is outside the scan chains.

The spares draw only leakage, and the registers their clock pins' power
(Results gives both). Their cells count apart from the function's in
every cell figure of these notes.

A metal-only change uses them so: take the cluster nearest to the nets to
be joined, cut the spare's inputs from their tie net (Metal1 and Via1 at
the cell), connect them and the spare's output to the new nets, and leave
every unused spare tied. An antenna on a changed net is mended with the
cluster's diodes. The LEF, the pins and the outline of both levels stay as
they are; the netlist, parasitics, timing views and GDS of the changed
level are delivered again.

Release 1.8
~~~~~~~~~~~

Release 1.8 changes the top's power grid at 115 MHz and at the 125 MHz
grade: the VSS strap over the PHY's north edge stands 5.0 um from the VSSA
band strap (the kit's rule TM2.bR; Camera PHY below). Against release 1.7:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Files
     - Against release 1.7
   * - ``gatun_rect.gds``, ``gatun_rect.lef``
     - at 115 MHz and 125 MHz: the VSS strap from x = 0 to 305 um is
       9.395 um wide (y = 993.44 to 1,002.835 um), and so is its west pin;
       the 1,480 um strip's are unchanged
   * - ``gatun_rect.v``
     - unchanged: the same cells and signal nets
   * - ``gatun_rect_*.spef``, ``gatun_rect_*.lib``
     - written from the new database: in the 115 MHz SPEF, 12 values of four
       nets change in their last digits; the sign-off's
       figures are release 1.7's (Results). The timing views and
       ``make handoff`` were not run again for release 1.8.
   * - ``rect_lane.*``, ``cam_phy/``, SDC and budgets
     - unchanged

Release 1.7
~~~~~~~~~~~

Release 1.7 mends the register ring's handshake (Interface, Registers and
Resets) and lays out every configuration anew from one RTL, which also has
release 1.5's result word: the 115 MHz strip, the 125 MHz grade and the
1,480 um strip. ``make handoff`` (with ``GRADE=125`` or ``STRIP=1480``)
gathers each configuration's views. Against releases 1.5 and 1.6:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Files
     - Against releases 1.5 and 1.6
   * - ``rect_lane.*``
     - new layout, the same function as release 1.5's ECO lane; pins, pin
       order and height as before, width from the netlist as built (Results)
   * - ``gatun_rect.*``
     - new layout; one more register in the ring domain (scan chain 9),
       ports, pins and their order as before, outline from the lanes
       (Results)
   * - ``rect_lane_*.sdc``, ``rect_lane_budgets.csv``
     - the same shares as before
   * - ``cam_phy/``
     - as before

A chip takes both levels of one configuration together, since the top's
abstract and timing views hold its own lanes. Release 1.5's metal-only ECO
is not part of this release. Its make files, patches, flow scripts and
sign-off configurations stay in the tree outside the build, and run at
commit 64e2208.

The 1,480 um strip
~~~~~~~~~~~~~~~~~~

The derivative for a chip that leaves the block a strip at most 1,480 um
tall (from release 1.6) has the same function and every target of the
115 MHz design, with lower and longer lanes (plan, The 1,480 um strip).
``make STRIP=1480 handoff`` gathers its views in ``build/handoff_s1480``,
with the same files as the released strip's.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Released strip, 115 MHz
     - 1,480 um strip
   * - Strip
     - 6,664.80 x 1,602.72 um
     - 7,041.12 x 1,470.42 um
   * - Lane
     - 2,020.32 x 760 um
     - 2,208.48 x 694.8 um
   * - Pins of the top
     - over the spine, north and south
     - the same pins in the same order over the spine, further east
   * - Core supply
     - TopMetal2 straps fed at both ends, 20 pairs
     - the same, 18 pairs (VDD 37 and VSS 36 feed pins)
   * - VDDA and VSSA
     - four feed points each on the west edge
     - the same
   * - Lane budgets
     - the 115 MHz shares
     - the same shares (``rect_lane_budgets.csv``)

A chip that takes the derivative takes both of its levels together: its lane
views fit only its top.

Partition budgets
-----------------

Every lane port is registered beside its pin inside the lane, and on the
top's side each one meets a register too, except the scan ports, which run
to the top's own scan ports. The core reset comes from the lane's own reset
stage in the top, a register beside the lane's ``rst_n`` pin. So a path
across the boundary is one register-to-register path, and we split its
period into a lane's share and a top's share. In shift mode each side has
half. In functional mode the top has more than half on the nets that it
sends to all four lanes across the strip, on the fetch buses between the
lanes and the spine, and on the scan ports, which run to the north edge.
The shares are in the tables below.

The lane is signed off against its shares with its own constraints, which
put each port's delay at the top's share of the period after the mean clock
arrival at the lane's registers, drive every input with ``sg13g2_buf_4`` and
load every output with 20 fF. The top is signed off with the lane's timing
views, and flat timing of both levels closes each path as a whole.

The tables give the worst slack on each side of the boundary from flat
timing (run F2 in Results). A path is split at the lane's pin, and the net
that crosses counts to the top. For setup, the side that drives the pin
ends at the pin's arrival, measured against the mean lane clock plus that
side's share, and the other side has the rest of the path's slack. For hold
the driving side's part is the pin's arrival after the mean lane clock.
Setup is at the slow corner and hold at the fast one, in ns.

Functional mode, 8.695 ns:

.. list-table::
   :header-rows: 1
   :widths: 14 30 6 12 9 9 9 9

   * - Interface
     - Lane pins
     - Dir
     - Lane / top share
     - Setup, lane side
     - Setup, top side
     - Hold, lane side
     - Hold, top side
   * - point in
     - ``pt_valid``, ``pt_data``, ``pt_tag``
     - in
     - 50% / 50%
     - +1.010
     - +2.316
     - +0.126
     - +0.017
   * - point in
     - ``pt_ready``
     - out
     - 50% / 50%
     - +2.307
     - +2.320
     - +0.422
     - +0.089
   * - pose write
     - ``pose_valid``, ``pose_data``, ``pose_index``, ``pose_table``
     - in
     - 25% / 75%
     - +0.487
     - +0.785
     - +0.151
     - +0.339
   * - pose write
     - ``pose_ready``
     - out
     - 50% / 50%
     - +2.877
     - +3.563
     - +0.322
     - +0.089
   * - camera model
     - ``cfg_rate``, ``cfg_focal``, ``cfg_center``, ``cfg_sample0``
     - in
     - 30% / 70%
     - +0.259
     - +0.746
     - +0.126
     - +0.377
   * - fetch request
     - ``fetch_req_valid``, ``fetch_req_line``, ``fetch_req_col``
     - out
     - 30% / 70%
     - +1.170
     - +3.363
     - +0.140
     - +0.199
   * - fetch request
     - ``fetch_req_ready``
     - in
     - 50% / 50%
     - +2.140
     - +2.384
     - +0.220
     - +0.309
   * - fetch return
     - ``fetch_rsp_valid``, ``fetch_rsp_miss``, ``fetch_rsp_data``
     - in
     - 40% / 60%
     - +1.748
     - +1.198
     - +0.187
     - +0.206
   * - result
     - ``res_valid``, ``res_data``, ``res_tag``
     - out
     - 50% / 50%
     - +3.179
     - +1.504
     - +0.132
     - +0.107
   * - result
     - ``res_ready``
     - in
     - 50% / 50%
     - +2.339
     - +3.430
     - +0.197
     - +0.060
   * - core reset
     - ``rst_n``
     - in
     - 50% / 50%
     - +0.829
     - +3.357
     - +0.179
     - +0.128
   * - strip restart
     - ``strip_restart``
     - in
     - 40% / 60%
     - +2.185
     - +0.532
     - +0.230
     - +0.541
   * - camera stopped
     - ``cam_stopped``
     - in
     - 40% / 60%
     - +2.162
     - +1.685
     - +0.189
     - +0.528
   * - scan
     - ``scan_en``, ``scan_in``
     - in
     - 30% / 70%
     - +1.006
     - +1.049
     - +0.248
     - +0.168
   * - scan
     - ``scan_out``
     - out
     - 30% / 70%
     - +1.054
     - +0.636
     - +0.266
     - +0.207

Shift mode, 40 ns:

.. list-table::
   :header-rows: 1
   :widths: 14 30 6 12 9 9 9 9

   * - Interface
     - Lane pins
     - Dir
     - Lane / top share
     - Setup, lane side
     - Setup, top side
     - Hold, lane side
     - Hold, top side
   * - point in
     - ``pt_valid``, ``pt_data``, ``pt_tag``
     - in
     - 50% / 50%
     - +15.724
     - +17.969
     - +0.126
     - +0.017
   * - point in
     - ``pt_ready``
     - out
     - 50% / 50%
     - +17.960
     - +17.033
     - +0.422
     - +0.089
   * - pose write
     - ``pose_valid``, ``pose_data``, ``pose_index``, ``pose_table``
     - in
     - 50% / 50%
     - +17.375
     - +14.264
     - +0.151
     - +0.339
   * - pose write
     - ``pose_ready``
     - out
     - 50% / 50%
     - +18.529
     - +18.277
     - +0.322
     - +0.089
   * - camera model
     - ``cfg_rate``, ``cfg_focal``, ``cfg_center``, ``cfg_sample0``
     - in
     - 50% / 50%
     - +16.712
     - +14.659
     - +0.126
     - +0.377
   * - fetch request
     - ``fetch_req_valid``, ``fetch_req_line``, ``fetch_req_col``
     - out
     - 50% / 50%
     - +18.561
     - +16.337
     - +0.140
     - +0.199
   * - fetch request
     - ``fetch_req_ready``
     - in
     - 50% / 50%
     - +16.854
     - +18.036
     - +0.220
     - +0.309
   * - fetch return
     - ``fetch_rsp_valid``, ``fetch_rsp_miss``, ``fetch_rsp_data``
     - in
     - 50% / 50%
     - +17.331
     - +15.981
     - +0.187
     - +0.206
   * - result
     - ``res_valid``, ``res_data``, ``res_tag``
     - out
     - 50% / 50%
     - +18.832
     - +16.217
     - +0.132
     - +0.107
   * - result
     - ``res_ready``
     - in
     - 50% / 50%
     - +17.053
     - +19.083
     - +0.197
     - +0.060
   * - core reset
     - ``rst_n``
     - in
     - 50% / 50%
     - no path
     - no path
     - no path
     - no path
   * - strip restart
     - ``strip_restart``
     - in
     - 50% / 50%
     - +17.768
     - +15.315
     - +0.230
     - +0.541
   * - camera stopped
     - ``cam_stopped``
     - in
     - 50% / 50%
     - +17.745
     - +16.468
     - +0.189
     - +0.528
   * - scan
     - ``scan_en``, ``scan_in``
     - in
     - 50% / 50%
     - +17.459
     - +2.441
     - +0.248
     - +0.168
   * - scan
     - ``scan_out``
     - out
     - 50% / 50%
     - +18.446
     - +1.087
     - +0.266
     - +0.227

``test_mode`` reaches no register in the lane, and ``rst_n`` is a plain
asynchronous reset in shift, so neither has a timed path there.

Flat timing fails when the top's side of any lane interface is over its
share at setup, because each level's own sign-off sees only its own side.
In F2 every side is inside its share in both modes. In functional mode the
closest are the lane's side of the camera model inputs (+0.259 ns), which
now end at the enables of the camera model's clock gates, the lane's side
of the pose inputs (+0.487 ns), and the top's side of ``strip_restart``
(+0.532 ns) and of the scan outputs (+0.636 ns). At hold the smallest part
is the top's side of the point inputs, which change 17 ps after the mean
lane clock. The whole path there still has +0.187 ns or more (Flat timing).

We set the shares from flat timing. With half the period on each side,
R07's top was over its half by 0.1 to 1.4 ns on the pose, camera model and
scan ports, on ``cam_stopped`` and on the fetch request, while the lane's
side of the same ports was at least 2.2 ns inside its half. The first
shares gave the top 65% on the pose inputs, 70% on the camera model and
scan ports, and 60% on ``strip_restart``, ``cam_stopped`` and the fetch
request. The core reset was also over its half in R07, by 1.09 ns, and
kept its half, because the lanes' reset stages took the long wire off that
path. On the first layout at the new outline (R08, Lane budgets), the top's
side was still 0.43 ns over its share on the pose inputs and 0.46 ns on the
fetch request, and 0.18 ns over half on the fetch return, with the lane's
side 1.6 to 2.8 ns inside its own. These three then took the shares in the
tables, which release 1.1 and the clock gates of R14 kept.

Note that a changed lane or top must be timed flat again, since meeting
the lane's own budgets does not show that the top's side fits. In shift
the top's side of the scan ports includes the top ports' own 40% input and
output delay, which leaves it 2.441 ns and 1.087 ns of its 20 ns.

125 MHz grade
~~~~~~~~~~~~~

The 125 MHz grade (plan, Speed grades) runs ``clk`` at 8.0 ns and sets
four shares again. At 8.0 ns the 115 MHz shares closed every path across
the boundary, but left the lane's side of the camera model inputs 0.143 ns
and the top's side of the scan outputs 0.109 ns (R16). For each interface
the need of each side is its share of the period less its slack, and the
new share gives each side its need and half the path's slack, to the
nearest percent. The pose inputs, camera model, fetch return and scan
outputs moved. The other interfaces keep their 115 MHz shares, since each
side of them had at least 0.48 ns. Shift mode keeps half on each side.

The table gives the grade's sides from flat timing of its layouts (run G-F
in Results), in ns, setup at the slow corner and hold at the fast one.
Shares are the lane's and the top's.

.. list-table::
   :header-rows: 1
   :widths: 14 14 6 12 12 9 9 9 9

   * - Interface
     - Lane pins
     - Dir
     - Shares, 115 MHz
     - Shares, 125 MHz
     - Setup, lane side
     - Setup, top side
     - Hold, lane side
     - Hold, top side
   * - point in
     - ``pt_*``
     - in
     - 50% / 50%
     - 50% / 50%
     - +2.044
     - +1.579
     - +0.131
     - +0.100
   * - point in
     - ``pt_*``
     - out
     - 50% / 50%
     - 50% / 50%
     - +2.329
     - +1.434
     - +0.365
     - +0.105
   * - pose write
     - ``pose_*``
     - in
     - 25% / 75%
     - 28% / 72%
     - +0.615
     - +0.632
     - +0.118
     - +0.334
   * - pose write
     - ``pose_*``
     - out
     - 50% / 50%
     - 50% / 50%
     - +2.649
     - +2.939
     - +0.298
     - +0.036
   * - camera model
     - ``cfg_*``
     - in
     - 30% / 70%
     - 32% / 68%
     - +0.225
     - +0.463
     - +0.161
     - +0.387
   * - fetch request
     - ``fetch_req_*``
     - out
     - 30% / 70%
     - 30% / 70%
     - +1.294
     - +1.956
     - +0.108
     - +0.059
   * - fetch request
     - ``fetch_req_*``
     - in
     - 50% / 50%
     - 50% / 50%
     - +1.743
     - +1.574
     - +0.266
     - +0.294
   * - fetch return
     - ``fetch_rsp_*``
     - in
     - 40% / 60%
     - 34% / 66%
     - +1.085
     - +1.364
     - +0.159
     - +0.081
   * - result
     - ``res_*``
     - out
     - 50% / 50%
     - 50% / 50%
     - +3.045
     - +1.495
     - +0.130
     - +0.054
   * - result
     - ``res_*``
     - in
     - 50% / 50%
     - 50% / 50%
     - +1.934
     - +3.299
     - +0.234
     - +0.098
   * - core reset
     - ``rst_n``
     - in
     - 50% / 50%
     - 50% / 50%
     - +1.148
     - +2.872
     - +0.166
     - +0.179
   * - strip restart
     - ``strip_restart``
     - in
     - 40% / 60%
     - 40% / 60%
     - +2.025
     - +0.767
     - +0.189
     - +0.674
   * - camera stopped
     - ``cam_stopped``
     - in
     - 40% / 60%
     - 40% / 60%
     - +1.910
     - +1.428
     - +0.192
     - +0.541
   * - scan
     - ``scan_*``
     - in
     - 30% / 70%
     - 30% / 70%
     - +0.779
     - +0.479
     - +0.241
     - +0.167
   * - scan
     - ``scan_*``
     - out
     - 30% / 70%
     - 19% / 81%
     - +0.894
     - +0.640
     - +0.210
     - +0.319

At the grade the closest sides are the lane's side of the camera model
inputs (+0.225 ns) and the top's side of the scan inputs (+0.479 ns). The
hand-off's budget table for the grade (``make GRADE=125 handoff``) gives
the same shares in ns of the 8.0 ns period.

The sides in the table are release 1.3's (G-F). With the spare cells of
release 1.4 the top's side of the scan outputs came out 0.023 ns over its
76%, with the lane's side 0.824 ns inside, and the same rule gave the top
81% (run record R18). Release 1.4's layouts with that share left the top's
side of ``cam_stopped`` 0.166 ns over its 60% (R18). Release 1.7's layouts
keep every side inside its share: the least are the lane's side of the
camera model inputs (+0.210 ns) and the top's side of the scan inputs
(+0.766 ns), and ``cam_stopped`` has +1.234 ns on the top's side (R21).

Camera PHY
----------

The PHY is a black box of 300 x 400 um against the west edge. We wrote its
abstract, its timing views for three corners and its simulation model from
the analog team's data. The Camera PHY views document says what each view
holds and which figure comes from where. The analog team must supply or
confirm the following before the chip is taped out.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - What must be supplied or confirmed
   * - analog supply feed points
     - VDDA and VSSA enter the top on TopMetal2 at four points each on the
       west edge (VDDA at y = 659.44, 759.44, 859.44 and 959.44 um, VSSA
       24 um above each) and run on 10 um straps over the PHY. The PHY's
       own VDDA and VSSA pins must meet those straps, and its internal drop
       at 8 mA must stay within 1.5% (18 mV).
   * - core supply
     - 4 mA from VDD, taken as a steady current on the PHY's VDD and VSS
       straps, which the top's grid joins.
   * - pin positions
     - 28 signal pins on Metal3 at the east edge, 6.72 um apart, as listed
       in the Camera PHY views document (Signal pins). The PHY's layout
       must have its pins at exactly these places.
   * - keep-out and routing
     - the top keeps standard cells 15 um away and routes nothing over the
       PHY below TopMetal2; TopMetal2 over it carries only the four supply
       nets. At 115 MHz and at the 125 MHz grade the core grid's VSS strap
       crosses the PHY's north edge at y = 993.44 to 1,002.835 um (392.0 um
       and up in the PHY's own frame), drawn back there to stand 5.0 um
       from the VSSA band strap below it, as the kit's rule TM2.bR asks
       beside lines wider than 5 um. Any TopMetal2 of the PHY's own must
       keep that spacing from the top's straps too.
   * - output timing
     - every data and valid output settles 1.0 to 4.0 ns after the rising
       edge of ``rx_clk`` at every corner, into up to 0.3 pF. ``rx_clk``
       has no drive model in our views.
   * - input loads
     - ``enable`` and ``trim`` are taken as one ``sg13g2_buf_1`` input
       each, also for the antenna check.
   * - trim and enable
     - ``trim`` changes only while ``enable`` is low. The top clears
       ``enable`` at once on a ring reset and ``trim`` two ring clocks
       later, and holds ``enable`` low in test mode.

The simulation model (``tb/cam_phy_model.sv``) runs an exact 25 MHz clock
and sends ``frame_count`` frames of a synthetic image in a simulation, only
while ``enable`` is high. It sends none until the testbench sets
``frame_count``, whose default is 0. The model drives its outputs unknown
between 1.0 ns and their settling time (up to 4.0 ns), and flags a ``trim``
change while enabled. It leaves out the supplies and their currents,
power-up, any effect of ``trim``, clock jitter and duty-cycle error, and
every analog behavior. Its settings are variables of the package
``cam_phy_pkg`` (``tb/cam_phy_pkg.sv``), which the testbench sets. The
line and blanking lengths are therefore the testbench's, not the
camera's. Cycles are rising edges of ``rx_clk``, counted from 1 at the start
of the simulation.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Setting
     - Default
     - Meaning
   * - ``line_pairs``
     - 1,024
     - pixel pairs in a line, one per cycle while ``rx_line_valid`` is high
   * - ``line_gap``
     - 16
     - cycles with ``rx_line_valid`` low between two lines, from a frame
       start to its first line, and from its last line to its end
   * - ``frame_lines``
     - 16
     - lines in a frame
   * - ``frame_gap``
     - 64
     - cycles that the model waits after a frame ends, so
       ``rx_frame_valid`` is low for at least ``frame_gap + 1`` cycles
       between two frames
   * - ``enable_wait``
     - 16
     - cycles from the first cycle in which ``enable`` is high to the
       earliest frame start, counted again after every disable
   * - ``frame_count``
     - 0
     - frames sent in the whole simulation, a frame cut by a disable
       included
   * - ``start_cycle``
     - 0
     - cycle before which no frame starts
   * - ``first_gap``
     - -1
     - cycles from the next frame start to its first line, in place of
       ``line_gap`` for that frame alone; -1 leaves ``line_gap``
   * - ``pixel_seed``
     - 0
     - added to every pixel
   * - ``frame_step``
     - 37
     - added to every pixel once for each frame before its own

Pixel ``c`` of line ``l`` in frame ``k`` (each counted from 0, frames from
the start of the simulation) is the low eight bits of
``c + 3 l + ((c * l) >> 7) + frame_step * k + pixel_seed``.

Hand-off
--------

``make handoff`` builds what is missing or out of date and gathers the
hand-off set into ``build/handoff``. From a fresh checkout it runs both
levels from synthesis to GDS first, and after ``make signoff`` it only
gathers. The file ``MANIFEST`` names the commit (and whether the checkout
held uncommitted changes), and for each file its checksum, the stage that
made it and its source.

.. list-table::
   :header-rows: 1
   :widths: 38 40 22

   * - Files
     - Contents
     - Stage
   * - ``gatun_rect.gds``, ``rect_lane.gds``
     - layout of the top (lanes as instances, the PHY empty) and of the lane
     - GDS merge
   * - ``gatun_rect.lef``, ``rect_lane.lef``
     - abstracts with pins and obstructions
     - views
   * - ``*_slow.lib``, ``*_typ.lib``, ``*_fast.lib``
     - timing views, each written with only its own corner loaded
     - views
   * - ``gatun_rect.v``, ``rect_lane.v``
     - final netlists
     - final
   * - ``*_slow.spef``, ``*_typ.spef``, ``*_fast.spef``
     - extracted parasitics at each corner; the kit's rules are nominal,
       so slow and fast scale the capacitance by 1.12 and 0.88
     - final
   * - ``*_func.sdc``, ``*_shift.sdc``
     - constraints by mode, with the port delays resolved against the
       built clock tree
     - final
   * - ``rect_lane_budgets.csv``
     - the lane's port budgets by mode, as shares and in ns
     - lane sign-off settings
   * - ``cam_phy/``
     - the PHY's LEF, Liberty at three corners, simulation model with its
       package, and the views document
     - PHY views

Results
-------

Release 1.7's runs are ``make signoff``, ``make GRADE=125 signoff`` and
``make STRIP=1480 signoff`` from clean checkouts of 4f1fbcf and 628f7ea (125
MHz), with their own
checks, recorded in R21. Release 1.8's sign-off runs of both levels at
115 MHz and at the 125 MHz grade (R22) gave the same figures; the 1,480 um
strip is release 1.7's. The main figures:

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - 115 MHz
     - 125 MHz
     - 1,480 um strip
   * - Lane setup / hold, sign-off
     - +0.425 / +0.091 ns
     - +0.302 / +0.047 ns
     - +0.468 / +0.070 ns
   * - Top setup / hold, sign-off
     - +0.526 / +0.061 ns
     - +0.341 / +0.081 ns
     - +0.911 / +0.076 ns
   * - Flat timing, func setup / hold
     - +0.499 / +0.061 ns
     - +0.340 / +0.087 ns
     - +0.467 / +0.087 ns
   * - Flat timing, shift setup / hold
     - +1.381 / +0.061 ns
     - +1.552 / +0.087 ns
     - +1.489 / +0.087 ns
   * - Least lane budget sides, func setup
     - lane +0.301 ns (camera model), top +0.414 ns (scan outputs)
     - lane +0.210 ns (camera model), top +0.766 ns (scan inputs)
     - lane +0.306 ns, top +0.357 ns (camera model)
   * - Static IR, worst core rail, lane / top
     - 0.029% / 0.249%
     - 0.039% / 0.255%
     - 0.037% / 0.317%
   * - Power, busy span, lane / top with four lanes
     - 17.35 / 87.30 mW
     - 18.84 / 94.02 mW
     - 17.16 / 86.45 mW
   * - Port register skew, lane / top, slow
     - 0.077 / 0.104 ns
     - 0.108 / 0.065 ns
     - 0.106 / 0.060 ns

The rest of this section gives the runs and figures of releases 1.2 and
1.3, which the tables below keep for comparison. Every figure below names its
run. They come from the layouts with the clock
gates of R14, which release 1.2 keeps (the same GDS checksums). L5 and T5 are
``make signoff`` from a clean checkout of release 1.2 (0623247): L5 gave
SIGNOFF PASS, T5 SIGNOFF OPEN with the mutant check its only open item, and
the own checks that followed passed, all 27, flat timing, VDDA, the round
trip, scan shift, the four-state reset check, the random-start probe and the
stricter antenna deck on both GDS among them. Since release 1.2 the power
check prices the workload's busy span, and the IR check takes that power.
The runs of R14 (L3, T3, L4, T4) rebuilt the same GDS, so the layout figures
that only they give hold for release 1.2 as well. The runs of release 1.1
remain in the table only for the power that the clock gates saved.

.. list-table::
   :header-rows: 1
   :widths: 8 52 14 26

   * - Run
     - What ran
     - Commit
     - Record
   * - L5, T5
     - ``make signoff`` from a clean checkout of release 1.2, both levels
       whole and the own checks
     - 0623247
     - R15, SIGNOFF PASS for the lane, SIGNOFF OPEN for the top (mutant
       check pending); OWN CHECKS PASS, all 27
   * - RL1, RT1
     - ``signoff run --release`` at both levels, in the same checkout
     - 0623247
     - R15, SIGNOFF PASS for the lane, SIGNOFF FAIL for the top on the
       mutant check alone
   * - W1
     - ``make power-whole-run``: the power check over the whole workload
       run, on copies of the settings without the window
     - 716a6da, on the GDS of 0623247
     - R15
   * - L3
     - lane sign-off, whole (``signoff run signoff/rect_lane.toml``)
     - eefadc0
     - R14, SIGNOFF FAIL on the record check alone
   * - T3
     - top sign-off, whole, with L3's lane views
     - eefadc0, top layout of 1c2701f
     - R14, SIGNOFF FAIL on the record, levels and mutant checks
   * - L4, T4
     - ``make signoff`` from a clean checkout, both levels whole and the
       own checks
     - eefadc0
     - SIGNOFF PASS for the lane, SIGNOFF OPEN for the top (mutant check
       pending); OWN CHECKS PASS, all 25
   * - F2
     - flat timing (``make gatun_rect-flat``) on L3's and T3's netlists
       and extracted parasitics, four lanes in place
     - eefadc0
     - this section
   * - V2
     - VDDA straps (``make gatun_rect-ir``) on T3's final DEF
     - eefadc0
     - this section
   * - B1
     - fetch round trip (``make gatun_rect-roundtrip``), the monitor over
       the workload run of the bench on the RTL
     - eefadc0
     - this section
   * - P1
     - the sign-off's power check over the busy span of the workload, with
       a copy of each level's settings that adds only the activity window,
       run outside the repository on L3's and T3's databases, and on L2's
       and T2's for release 1.1; since release 1.2 the committed settings
       hold that window, and L5 and T5 gave the same figures
     - eefadc0, 5c876e0
     - R14, R15
   * - G-L, G-T
     - ``make GRADE=125 signoff`` from a clean checkout of release 1.3, the
       125 MHz grade's levels whole and the own checks on its build
     - c2b5dfb
     - R17, SIGNOFF PASS for the lane, SIGNOFF OPEN for the top (mutant
       check pending)
   * - G-F
     - flat timing (``make GRADE=125 gatun_rect-flat``) on G-L's and G-T's
       netlists and extracted parasitics, in G-T's own checks
     - c2b5dfb
     - Partition budgets and 125 MHz grade, below
   * - L2, T2
     - ``make signoff`` from a clean checkout of release 1.1, for the power
       comparison only
     - 5c876e0
     - R12, SIGNOFF PASS at both levels

Flat timing
~~~~~~~~~~~

Both levels' final netlists are read together and timed with the top's
constraints, the lanes' parasitics read into each of the four instances.
Every loaded driver had extracted parasitics, and no endpoint was
unconstrained. Eight drivers have no load (bit 63 of each pose SRAM's read
data). Slack in ns, from F2:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Paths
     - func setup, slow
     - func hold, fast
     - shift setup, slow
     - shift hold, fast
   * - all endpoints
     - +0.694
     - +0.081
     - +1.400
     - +0.081
   * - across the lane boundary
     - +1.319
     - +0.187
     - +19.852
     - +0.187
   * - from ``gp_*``
     - +1.249
     - +0.110
     - +19.516
     - +0.110
   * - to ``gp_*``
     - +2.226
     - +0.334
     - +20.941
     - +0.330
   * - from ``pix_*``
     - +2.994
     - +0.171
     - +21.261
     - +0.170
   * - to ``pix_*``
     - +2.760
     - +0.100
     - +21.475
     - +0.096
   * - from ``pose_*``
     - +1.951
     - +0.135
     - +19.818
     - +0.134
   * - to ``pose_*``
     - +2.874
     - +0.147
     - +21.589
     - +0.142
   * - from ``ring_*``
     - +25.073
     - +0.159
     - +19.373
     - +0.159
   * - to ``ring_*``
     - +27.470
     - +0.202
     - +21.770
     - +0.202
   * - fetch return bus to ``u_lane0``
     - +3.129
     - +0.441
     - +33.495
     - +0.441
   * - fetch return bus to ``u_lane1``
     - +3.075
     - +0.539
     - +33.441
     - +0.539
   * - fetch return bus to ``u_lane2``
     - +3.720
     - +0.553
     - +34.086
     - +0.553
   * - fetch return bus to ``u_lane3``
     - +3.709
     - +0.540
     - +34.075
     - +0.540

The worst setup path of all is inside the top, from a row-writer register
to a line-cache SRAM's address (+0.694 ns, as in T3). Across the boundary,
the worst setup path runs from the top's ``CENTER`` register
(``u_core_regs``) to the enable of the clock gate over the same register in
``u_lane1``, and the worst hold path from the point dealer to the point
queue's pin register of ``u_lane3``. The return bus is one 128-bit register
stage from the aligner in the spine to the lanes' window registers. It has
the least setup slack into ``u_lane1``, the south-west lane, with 35% of the
period to spare. The spare cycles of the fetch round trip are therefore not
needed. In B1 the longest round trip without contention, from the lane's
request port to the registered window at that lane, was 6 cycles at each of
the four lanes (389 to 405 such requests per lane), against the limit of 8.
Hold at the slow corner is not timed flat, because each level's sign-off
checks it (+0.256 ns in func for T3). The lanes' share of each path is in
Partition budgets.

Static IR drop
~~~~~~~~~~~~~~

The sign-off command gives each level's static drop with ideal supplies,
which stand at the lane's TopMetal1 pins for the lane and at the top's feed
points on both ends of the TopMetal2 straps for the top, at the power of the
busy span (Power, below). The drops add, so the sum is held to the 3% per
core rail.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - Rail
     - Lane (L5), limit 1%
     - Top (T5), limit 2%
     - Sum, limit 3%
     - Largest drop at
   * - VDD
     - 0.049% (0.588 mV)
     - 0.219% (2.62 mV)
     - 0.268%
     - the lane's root clock buffer, and a clock tree buffer of the top at
       x = 728 um
   * - VSS
     - 0.032% (0.378 mV)
     - 0.246% (2.95 mV)
     - 0.277%
     - a cell of the lane, and the same clock tree buffer of the top

The analog supply is shared 0.5% to the top's straps and 1.5% to the PHY.
Our script takes the PHY's 8 mA from its pins to the west-edge feed points
over the TopMetal2 straps of the final DEF. These figures are estimates,
because the PHY's current and its internal drop come from its abstract.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Value
     - Limit
     - Run
   * - VDDA drop in the top's straps
     - 0.070% (0.841 mV)
     - 0.5%
     - V2
   * - VSSA drop in the top's straps
     - 0.070% (0.841 mV)
     - 0.5%
     - V2
   * - VDDA drop inside the PHY, as its abstract states
     - 1.5%
     - 1.5%
     - none, analog data
   * - VDDA in all
     - 1.570%
     - 2%
     - V2 and the abstract
   * - densest strap current, 10 um TopMetal2
     - 0.20 mA/um
     - 16 mA/um, the technology LEF's DC average limit
     - V2
   * - VDDA drop at ``u_phy`` by the sign-off command
     - 0.017% (0.204 mV)
     - 2%
     - T5

Power
~~~~~

Each level's sign-off prices the workload run of the testbench
(``test=workload``, 1,877 points) over its busy span only: from the first
point accepted to the last result, 880,551 to 952,285 ns, as the run prints
them (``FIGURE workload_from_ns`` and ``workload_to_ns``). That is sustained
operation, and the figure to budget the chip on. The run's idle start (the
wait for the camera's first frame) and end are left out; the whole run is
given below as rows of its own (``make power-whole-run``, run W1). Both are
at the typical corner, with the activity of a run without cell delays, so
glitch power is left out. The top counts each lane at its own run's figure.
The totals are estimates, because the PHY's share comes from its abstract
(4 mA of VDD held as leakage), and they hold for the typical corner only.
VDDA's 8 mA (9.6 mW at 1.2 V) is not in them.

.. list-table::
   :header-rows: 1
   :widths: 30 16 40 14

   * - Level
     - Total
     - Parts
     - Run
   * - ``rect_lane``, each, busy span (goal 17.78 mW)
     - 17.18 mW
     - internal 10.36, switching 6.80 and leakage 0.01 mW, of which the
       clock network takes 2.75 mW
     - L5
   * - ``gatun_rect`` with four lanes, busy span (goal 89.2 mW)
     - 85.96 mW
     - lanes 4 x 17.18 = 68.70, PHY 4.81, eight line-cache SRAMs 3.82,
       the top's own cells 8.63 mW
     - T5
   * - ``rect_lane``, each, whole run
     - 4.12 mW
     - internal 2.24, switching 1.87 and leakage 0.01 mW, of which the
       clock network takes 1.42 mW
     - W1
   * - ``gatun_rect`` with four lanes, whole run
     - 26.64 mW
     - lanes 4 x 4.12 = 16.48, PHY 4.81, eight line-cache SRAMs 0.25,
       the top's own cells 5.11 mW
     - W1

Which units work in the busy span, by the flops whose output changes there
(``make power-breakdown``, R15): every lane; in the top the camera capture
(18 of 20 flops), packer (51 of 52), FIFO (619 of 635) and row writer (171
of 238), since the camera keeps sending lines while the points are answered,
the line cache, fetch arbiter and aligner, the point dealer, the reorder
buffer and part of the register ring. Their power there equals their
whole-run power within 0.02 mW for the camera path, so the busy-span figure
is the operating estimate, with no row added. Idle there are the pose
broadcast (the workload's pose words all come before the first point), the
ring-core bridge, the core registers and the capture clear; over the whole
run, where they do work, each draws the same power within 0.001 mW. A pose
stream during the points is not in the workload, and its cost is not
measured.

Release 1.1 drew 22.23 mW per lane and 11.85 mW in the top's own cells over
the busy span (P1), and 11.95 mW per lane and 61.64 mW with four lanes over
the whole run (L2, T2). R14 breaks the difference down.

125 MHz grade
~~~~~~~~~~~~~

The grade's figures come from G-L, G-T and their own checks, on the
grade's layouts (lane 2,029.44 x 760 um, strip 6,683.04 x 1,602.72 um).
Everything not listed is as at 115 MHz: the PHY's views, the pins and
their edges, the clocks other than ``clk``, scan and the supplies.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 125 MHz grade
     - 115 MHz, release 1.2
   * - Flat timing, func setup / hold
     - +0.352 / +0.018 ns
     - +0.694 / +0.081 ns
   * - Flat timing, shift setup / hold
     - +1.461 / +0.016 ns
     - +1.400 / +0.081 ns
   * - Flat timing across the lane boundary, func setup / hold
     - +0.934 / +0.217 ns
     - +1.319 / +0.187 ns
   * - Static IR, VDD, lane + top
     - 0.030% + 0.337%
     - 0.049% + 0.219%
   * - Static IR, VSS, lane + top
     - 0.028% + 0.249%
     - 0.032% + 0.246%
   * - VDDA in the top's straps
     - 0.070%
     - 0.070%
   * - Power, ``rect_lane``, busy span
     - 18.70 mW (internal 11.38, switching 7.31)
     - 17.18 mW
   * - Power, ``gatun_rect`` with four lanes, busy span
     - 93.20 mW
     - 85.96 mW
   * - Fetch round trip, without contention
     - 6 cycles at every lane
     - 6 cycles at every lane

Flat hold in functional mode is smallest at ``pix_valid``: flat timing
counts an output's hold from the mean clock arrival over every register,
the lanes' included, which arrive later than the top's own, so it reads
+0.018 ns where the top's own sign-off reads +0.106 ns. The busy span is
66,000 ns at the grade against 71,734 ns at 115 MHz, for the same 8,250
cycles, so the power rises with the clock while the workload's energy stays
about the same (1,228 and 1,232 nJ a lane).

