Gatun-RECT integration notes
============================

Gatun-RECT is delivered as one hard block, ``gatun_rect``, with four
hardened ``rect_lane`` partitions inside it and the camera PHY ``cam_phy``
placed against its west edge. The chip places it as a strip between the
navigation CPU cluster (north) and the map-matching correlator (south),
with its long edges shared with those neighbours.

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
``PHY_TRIM`` must be changed only while ``PHY_ENABLE`` is 0.

Test
----

Twelve scan chains, ``scan_in[11:0]`` to ``scan_out[11:0]``, shift at
25 MHz with ``test_mode`` and ``scan_en`` high. ``test_mode`` clocks the
capture domain from ``clk`` and holds the PHY disabled.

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
     - 172
   * - 10, 11 (core)
     - ``clk``
     - 2,228 and 2,229

Partition budgets
-----------------

Every lane port is registered beside its pin inside the lane, and on the
top's side each one meets a register too, except the scan ports, which run
to the top's own scan ports. So a path across the boundary is one
register-to-register path, and we split its period evenly: half to the lane
and half to the top, in both modes. The lane is signed off against its half with its own
constraints, which put the port delays at half the period after the mean
clock arrival at the lane's registers, drive every input with
``sg13g2_buf_4`` and load every output with 20 fF. The top is signed off
with the lane's timing views, and flat timing of both levels closes each
path as a whole.

The tables below give the worst slack on each side of the boundary from
flat timing (run F1 in Results). A path is split at the lane's pin: the top
side ends at the pin's arrival against the mean lane clock plus the top's
share, and the lane side is the rest of the path's slack. The net that
crosses counts to the top. Setup is at the slow corner and hold at the fast
one, in ns.

Functional mode, 8.695 ns:

.. list-table::
   :header-rows: 1
   :widths: 14 30 6 12 9 9 9 9

   * - Interface
     - Lane pins
     - Dir
     - Lane / top share (ns)
     - Setup, lane side
     - Setup, top side
     - Hold, lane side
     - Hold, top side
   * - point in
     - ``pt_valid``, ``pt_data``, ``pt_tag``
     - in
     - 4.35 / 4.35
     - +1.114
     - +1.206
     - +0.165
     - +0.119
   * - point in
     - ``pt_ready``
     - out
     - 4.35 / 4.35
     - +2.407
     - +1.590
     - +0.433
     - +0.111
   * - pose write
     - ``pose_valid``, ``pose_data``, ``pose_index``, ``pose_table``
     - in
     - 4.35 / 4.35
     - +2.509
     - -0.972
     - +0.148
     - +0.421
   * - pose write
     - ``pose_ready``
     - out
     - 4.35 / 4.35
     - +2.933
     - +2.073
     - +0.305
     - +0.195
   * - camera model
     - ``cfg_rate``, ``cfg_focal``, ``cfg_center``, ``cfg_sample0``
     - in
     - 4.35 / 4.35
     - +1.918
     - -1.116
     - +0.170
     - +0.481
   * - fetch request
     - ``fetch_req_valid``, ``fetch_req_line``, ``fetch_req_col``
     - out
     - 4.35 / 4.35
     - +3.451
     - -0.153
     - +0.132
     - +0.258
   * - fetch request
     - ``fetch_req_ready``
     - in
     - 4.35 / 4.35
     - +2.280
     - +2.034
     - +0.259
     - +0.344
   * - fetch return
     - ``fetch_rsp_valid``, ``fetch_rsp_miss``, ``fetch_rsp_data``
     - in
     - 4.35 / 4.35
     - +2.710
     - +0.277
     - +0.169
     - +0.302
   * - result
     - ``res_valid``, ``res_data``, ``res_tag``
     - out
     - 4.35 / 4.35
     - +3.280
     - +2.138
     - +0.140
     - +0.008
   * - result
     - ``res_ready``
     - in
     - 4.35 / 4.35
     - +1.743
     - +3.333
     - +0.218
     - +0.111
   * - core reset
     - ``rst_n``
     - in
     - 4.35 / 4.35
     - +1.512
     - -1.049
     - +0.225
     - +0.844
   * - strip restart
     - ``strip_restart``
     - in
     - 4.35 / 4.35
     - +2.639
     - +0.544
     - +0.347
     - +0.574
   * - camera stopped
     - ``cam_stopped``
     - in
     - 4.35 / 4.35
     - +3.074
     - -0.261
     - +0.182
     - +0.778
   * - scan
     - ``scan_en``, ``scan_in``
     - in
     - 4.35 / 4.35
     - +2.730
     - -1.047
     - +0.235
     - +0.181
   * - scan
     - ``scan_out``
     - out
     - 4.35 / 4.35
     - +2.222
     - -1.314
     - +0.190
     - +0.290

Shift mode, 40 ns:

.. list-table::
   :header-rows: 1
   :widths: 14 30 6 12 9 9 9 9

   * - Interface
     - Lane pins
     - Dir
     - Lane / top share (ns)
     - Setup, lane side
     - Setup, top side
     - Hold, lane side
     - Hold, top side
   * - point in
     - ``pt_valid``, ``pt_data``, ``pt_tag``
     - in
     - 20 / 20
     - +15.828
     - +16.858
     - +0.165
     - +0.119
   * - point in
     - ``pt_ready``
     - out
     - 20 / 20
     - +18.060
     - +16.304
     - +0.433
     - +0.111
   * - pose write
     - ``pose_valid``, ``pose_data``, ``pose_index``, ``pose_table``
     - in
     - 20 / 20
     - +17.222
     - +14.680
     - +0.148
     - +0.421
   * - pose write
     - ``pose_ready``
     - out
     - 20 / 20
     - +18.585
     - +16.787
     - +0.305
     - +0.195
   * - camera model
     - ``cfg_rate``, ``cfg_focal``, ``cfg_center``, ``cfg_sample0``
     - in
     - 20 / 20
     - +16.632
     - +14.536
     - +0.170
     - +0.481
   * - fetch request
     - ``fetch_req_valid``, ``fetch_req_line``, ``fetch_req_col``
     - out
     - 20 / 20
     - +19.103
     - +14.561
     - +0.132
     - +0.258
   * - fetch request
     - ``fetch_req_ready``
     - in
     - 20 / 20
     - +16.994
     - +17.686
     - +0.259
     - +0.344
   * - fetch return
     - ``fetch_rsp_valid``, ``fetch_rsp_miss``, ``fetch_rsp_data``
     - in
     - 20 / 20
     - +17.424
     - +15.930
     - +0.169
     - +0.302
   * - result
     - ``res_valid``, ``res_data``, ``res_tag``
     - out
     - 20 / 20
     - +18.932
     - +16.851
     - +0.140
     - +0.008
   * - result
     - ``res_ready``
     - in
     - 20 / 20
     - +16.456
     - +18.986
     - +0.218
     - +0.111
   * - core reset
     - ``rst_n``
     - in
     - 20 / 20
     - no path
     - no path
     - no path
     - no path
   * - strip restart
     - ``strip_restart``
     - in
     - 20 / 20
     - +17.352
     - +16.196
     - +0.347
     - +0.574
   * - camera stopped
     - ``cam_stopped``
     - in
     - 20 / 20
     - +17.787
     - +15.392
     - +0.182
     - +0.778
   * - scan
     - ``scan_en``, ``scan_in``
     - in
     - 20 / 20
     - +17.443
     - +2.080
     - +0.235
     - +0.182
   * - scan
     - ``scan_out``
     - out
     - 20 / 20
     - +17.875
     - +0.774
     - +0.190
     - +0.289

``test_mode`` reaches no register in the lane, and ``rst_n`` is a plain
asynchronous reset in shift, so neither has a timed path there.

In functional mode the top overruns its half on the broadcast and control
inputs (``pose_*``, ``cfg_*``, ``rst_n``, ``cam_stopped``, ``scan_*``) and,
by 0.153 ns, on the fetch request. Most of these nets reach all four lanes
from one place, through the reset tree or from the top's ports, and take up
to 5.7 ns of the period. The lane's side uses at most 2.9 ns on the same
ports, so every flat path still closes, the worst at +0.135 ns (the core
reset into ``u_lane3``). Note that a changed lane or top must therefore be
timed flat again: meeting the lane's own budgets alone does not show that
the top side fits. In shift the top's side of the scan ports includes the
top ports' own 40% input and output delay, which leaves it 2.080 ns and
0.774 ns of its 20 ns.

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
       nets.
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

The simulation model (``tb/cam_phy_model.sv``) sends lines and frames of a
synthetic image on an exact 25 MHz clock, drives its outputs unknown
between 1.0 ns and their settling time (up to 4.0 ns), waits 16 clocks
after ``enable`` rises before it starts a frame, and flags a ``trim``
change while enabled. It leaves out the supplies and their currents, power-
up, any effect of ``trim``, clock jitter and duty-cycle error, and every
analog behavior. The line and blanking lengths are the testbench's, not the
camera's.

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

Every figure below names its run. The sign-off runs are the last whole runs
of each level, and the project's own checks ran on their databases.

.. list-table::
   :header-rows: 1
   :widths: 8 52 14 26

   * - Run
     - What ran
     - Commit
     - Record
   * - L1
     - lane sign-off, whole (``signoff run signoff/rect_lane.toml``)
     - e36042d
     - R06, SIGNOFF PASS
   * - T1
     - top sign-off, whole, with L1's lane views
     - 9efcd90
     - R07 run c, SIGNOFF PASS
   * - F1
     - flat timing (``make gatun_rect-flat``) on L1's and T1's netlists
       and extracted parasitics, four lanes in place
     - script of 0b91f77, layout of 9efcd90
     - this section
   * - V1
     - VDDA straps (``make gatun_rect-ir``) on T1's final DEF
     - 9efcd90
     - R07

Flat timing
~~~~~~~~~~~

Both levels' final netlists are read together and timed with the top's
constraints, the lanes' parasitics read into each of the four instances.
Every loaded driver had extracted parasitics, and no endpoint was
unconstrained. Eight drivers have no load (bit 63 of each pose SRAM's read
data). Slack in ns, from F1:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Paths
     - func setup, slow
     - func hold, fast
     - shift setup, slow
     - shift hold, fast
   * - all endpoints
     - +0.135
     - +0.067
     - +1.206
     - +0.067
   * - across the lane boundary
     - +0.135
     - +0.224
     - +19.008
     - +0.224
   * - from ``gp_*``
     - +1.450
     - +0.086
     - +19.713
     - +0.087
   * - to ``gp_*``
     - +1.983
     - +0.414
     - +20.738
     - +0.413
   * - from ``pix_*``
     - +2.956
     - +0.144
     - +21.218
     - +0.145
   * - to ``pix_*``
     - +2.981
     - +0.110
     - +21.736
     - +0.108
   * - from ``pose_*``
     - +1.914
     - +0.073
     - +19.777
     - +0.075
   * - to ``pose_*``
     - +2.547
     - +0.267
     - +21.302
     - +0.266
   * - from ``ring_*``
     - +26.386
     - +0.184
     - +20.686
     - +0.184
   * - to ``ring_*``
     - +27.397
     - +0.205
     - +21.697
     - +0.205
   * - fetch return bus to ``u_lane0``
     - +3.557
     - +0.531
     - +33.923
     - +0.531
   * - fetch return bus to ``u_lane1``
     - +3.384
     - +0.531
     - +33.750
     - +0.531
   * - fetch return bus to ``u_lane2``
     - +3.859
     - +0.652
     - +34.225
     - +0.652
   * - fetch return bus to ``u_lane3``
     - +3.842
     - +0.598
     - +34.208
     - +0.598

The worst setup path across the boundary runs from the core reset
synchronizer to the recovery check of a register in ``u_lane3``, and the
worst hold path from a result register of ``u_lane0`` to the reorder
buffer. The return bus is one 128-bit register stage from the aligner in
the spine to the lanes' window registers. It has the least setup slack into
``u_lane1``, the lower of the two west lanes, with 39% of the period to
spare, so the spare cycles of the fetch round trip are not needed. Hold at
the slow corner is not timed flat; each level's sign-off checks it (T1:
+0.274 ns in func). The lanes' share of each path is in Partition budgets.

Static IR drop
~~~~~~~~~~~~~~

The sign-off command gives each level's static drop with ideal supplies: at
the lane's TopMetal1 pins for the lane, and at the top's feed points on
both ends of the TopMetal2 straps for the top. The drops add, so the sum is
held to the 3% per core rail.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - Rail
     - Lane (L1), limit 1%
     - Top (T1), limit 2%
     - Sum, limit 3%
     - Largest drop at
   * - VDD
     - 0.029% (0.348 mV)
     - 0.191% (2.3 mV)
     - 0.220%
     - lane: a clock buffer; top: a leaf clock buffer at x = 1,891 um
   * - VSS
     - 0.029% (0.35 mV)
     - 0.228% (2.73 mV)
     - 0.257%
     - lane: a clock buffer; top: a leaf clock buffer at x = 1,165 um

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
     - V1
   * - VSSA drop in the top's straps
     - 0.070% (0.841 mV)
     - 0.5%
     - V1
   * - VDDA drop inside the PHY, as its abstract states
     - 1.5%
     - 1.5%
     - none, analog data
   * - VDDA in all
     - 1.570%
     - 2%
     - V1 and the abstract
   * - densest strap current, 10 um TopMetal2
     - 0.20 mA/um
     - 16 mA/um, the technology LEF's DC average limit
     - V1
   * - VDDA drop at ``u_phy`` by the sign-off command
     - 0.017% (0.204 mV)
     - 2%
     - T1

Power
~~~~~

Each level's sign-off prices the sustained workload run of the testbench
(``test=workload``, 1,877 points) at the typical corner, with the activity
of a run without cell delays, so glitch power is left out. The top counts
each lane at its own run's figure. The totals are estimates: the PHY's
share comes from its abstract (4 mA of VDD held as leakage), and they hold
for the typical corner only. VDDA's 8 mA (9.6 mW at 1.2 V) is not in them.

.. list-table::
   :header-rows: 1
   :widths: 30 16 40 14

   * - Level
     - Total
     - Parts
     - Run
   * - ``rect_lane``, each
     - 11.53 mW
     - internal 8.56, switching 2.96, leakage 0.01 mW; clock network
       3.61 mW of the total
     - L1
   * - ``gatun_rect``, with four lanes
     - 60.24 mW
     - lanes 4 x 11.53 = 46.13, PHY 4.81, eight line-cache SRAMs 0.25,
       the top's own cells 9.05 mW
     - T1

