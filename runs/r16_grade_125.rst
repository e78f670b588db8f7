R16: the 125 MHz grade
=====================

The 125 MHz grade builds release 1.2's RTL with ``clk`` at 8.0 ns, from its
own design descriptions, constraints, flow settings and sign-off
configurations (``make GRADE=125``, plan, Speed grades). The camera and ring
clocks, scan shift, the edges' delays in ns and every other target stay as
they are, and so does the 115 MHz build. One attempt closed both levels.
Every power figure is a typical-corner estimate of the sign-off's power
check.

Both levels at 8.0 ns with the 115 MHz settings
-----------------------------------------------

We placed and routed both levels with the settings of release 1.2 and only
the period changed (commit 7b5baf9). Synthesis at 8.0 ns gave the lane 30,534
cells (30,251 at 115 MHz), so the floorplan's own derivation made it 2,028.96
um wide (2,021.28) and the strip 6,682.08 um. The lane met 8.0 ns at every
stage of its flow. The top met it at placement (+0.543 ns) but missed after
the clock tree by 1.108 ns (TNS -487.6 ns), and still by 0.547 ns at its final
stage.

``make rect_lane-paths`` and ``make gatun_rect-paths`` list every setup
endpoint within 1 ns of failing at a stage, with the worst path of each,
and sort them into the path classes below. The first class that matches a
path's start or end takes it. At the final stage (extracted parasitics,
slow corner, capacitance scaled by 1.12 as sign-off does):

.. list-table:: Path classes at the final stage, before (115 MHz settings)
   :header-rows: 1
   :widths: 12 22 12 10 10 34

   * - Level
     - Class
     - Endpoints within 1 ns
     - Failing
     - WNS / TNS
     - Worst path
   * - lane
     - Newton loop
     - 758
     - 0
     - +0.230 / 0
     - ``u_newton.phase[1]`` to ``u_newton.g_mult[1].u_mult.a_q[10]``
   * - lane
     - clock gate enables
     - 14
     - 0
     - +0.381 / 0
     - ``cfg_rate[13]`` to ``u_rate_gate.u_cell/GATE``
   * - lane
     - pose SRAM
     - 13
     - 0
     - +0.553 / 0
     - ``u_newton.phase[1]`` to ``u_att_table`` ``A_ADDR[5]``
   * - lane
     - lane ports
     - 354
     - 0
     - +0.604 / 0
     - ``rst_n`` to ``u_kernel.centre[2]`` (recovery)
   * - lane
     - other
     - 29
     - 0
     - +0.429 / 0
     - ``u_kernel.row[0]`` to ``u_kernel.term[19]``
   * - top
     - scan enable into the capture domain
     - 658
     - 564
     - -0.682 / -88.158
     - ``scan_en`` to ``u_image_store.u_packer.word_low[21]/SCE``
   * - top
     - line-cache SRAMs
     - 595
     - 0
     - +0.329 / 0
     - ``u_writer.first_line[0]`` to ``g_pair[0]`` ``A_ADDR[3]``
   * - top
     - lane ports, return bus
     - 4, 0
     - 0
     - +0.742 / 0
     - ``u_core_regs.sample0[8]`` to ``u_lane1/cfg_sample0[8]``
   * - top
     - top ports
     - 1
     - 0
     - +0.932 / 0
     - ``gp_valid`` to ``u_dealer.u_gp_skid.in_ready``
   * - top
     - clock gate enables
     - 0
     - 0
     - more than +1
     -
   * - top
     - other
     - 36
     - 0
     - +0.417 / 0
     - ``u_writer.first_line[0]`` to ``u_arbiter.grant_columns[11]``

The return bus across the strip is timed at the top against the lanes'
views; flat timing of the same layouts put its worst path at +2.451 ns.

Cause
-----

Every failing path starts at the ``scan_en`` port and ends on a scan
enable pin of a capture-domain flop (packer, FIFO, capture). The top's flow
leaves ``scan_en`` free, where the functional constraints hold it at 0, so
that shift paths get hold repair. ``scan_en`` has an input delay against
``clk``, so its paths into the capture flops count as a crossing from
``clk`` to ``cam_clk``, which the constraints bound at one core period. At
8.695 ns the class had +0.782 ns at release 1.2's final stage (611
endpoints within 1 ns). At 8.0 ns the input delay is 3.2 ns, the enable's
buffer tree about 5.2 ns, and the paths missed by up to 0.73 ns, and repair
spent 1,761 cells on them by the clock tree stage (26,870 top cells against
25,109 after the fix). Sign-off never times these paths as a crossing: in
functional mode the enable is held at 0, and in shift the capture flops
take ``clk`` through the test clock mux, with the 40 ns shift period.

Fix
---

The grade's top settings (``flow/gatun_rect/grade_125.tcl``) bound the
scan enable's paths into the capture domain by the shift period in the
flow's sessions, where the enable is freed (``top::free_scan_enable``,
commit b267d33). The constraints that sign-off reads are unchanged, and
the 115 MHz flow runs the same commands as before. The top then met 8.0
ns at every stage: +0.574 ns at placement, +0.439 ns after the tree, +0.415
ns at global route with no gcell over capacity, +0.456 ns at its final
stage, with hold +0.058 ns at the fast corner.
