R16: the 125 MHz grade
======================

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
buffer tree about 5.2 ns, and the paths missed by up to 0.73 ns, so that
every repair after the tree worked on them. Sign-off never times these paths
as a crossing: in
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
Its commit message credited the bound with 1,550 to 2,736 fewer cells. The
final layouts do not bear that out: the top had 26,870 cells after the tree
before the fix, 25,109 after it, and 26,770 in the final layout, where
only the lane's views had changed. The count follows the tree and the hold
repair more than this bound.

The sign-off of these layouts passed every check at both levels but the
top's mutant check and the record (no rows yet for the grade in
``runs/signoff.csv``), with setup +0.290 ns in the lane and +0.363 ns at the
top.

Lane port budgets at 8.0 ns
---------------------------

Flat timing of those layouts (``make GRADE=125 gatun_rect-flat``) closed
every path across the lane boundary with the 115 MHz shares, but left two
sides thin: the lane's side of the camera model inputs at +0.143 ns and the
top's side of the scan outputs at +0.109 ns. We set the shares again at 8.0
ns. For each interface the need of each side is its share of the period
less its slack, and the new share gives each side its need and half the
path's slack, to the nearest percent. Four interfaces moved: the pose
inputs from 75% to 72% for the top, the camera model from 70% to 68%, the
fetch return from 60% to 66% and the scan outputs from 70% to 76%. The
scan inputs keep 70%, so they are now apart from the camera model in the
lane's constraints and settings. The rest keep the 115 MHz shares, since
each side of them had at least 0.48 ns.

Flat timing now reads the shares from the lane's sign-off settings of the
grade being built (``scripts/lane_shares.py``), a share for each pin, in
place of its own copy of the 115 MHz shares, and fails on a pin that has
none. On release 1.2's build it printed the same sides and slacks as
before. It failed, as it must, on two bad inputs: the top's share of every
input cut to 10% (twelve groups over their share) and no output budget at
all (``pt_ready`` without a budget).

The lane and top were built again with the new budgets (commit 40f32e9).
The lane's worst side is now its camera model inputs at +0.225 ns, and the
top's worst its scan inputs at +0.479 ns. The integration notes, Partition
budgets, give every interface at both grades.

.. list-table:: Sides at 8.0 ns, setup at the slow corner, ns
   :header-rows: 1
   :widths: 26 18 14 14 14 14

   * - Interface
     - Top's share, before / after
     - Lane side, before
     - Top side, before
     - Lane side, after
     - Top side, after
   * - pose inputs
     - 75% / 72%
     - +0.407
     - +0.902
     - +0.615
     - +0.632
   * - camera model inputs
     - 70% / 68%
     - +0.143
     - +0.486
     - +0.225
     - +0.463
   * - fetch return
     - 60% / 66%
     - +1.530
     - +0.502
     - +1.085
     - +1.364
   * - scan outputs
     - 70% / 76%
     - +1.070
     - +0.109
     - +0.894
     - +0.640
   * - scan inputs
     - 70% / 70%
     - +0.771
     - +0.723
     - +0.779
     - +0.479
   * - strip restart
     - 60% / 60%
     - +1.928
     - +1.504
     - +2.025
     - +0.767

The restart case at 8.0 ns
--------------------------

Every locked bench run passes at 8.0 ns as it is. The top's sign-off at
the grade, however, left control mutant 104 (``u_lane1.u_fetch``'s
``point_restarted`` not loaded when a request is taken in a restart's
cycle) a survivor, and the restart window check failed: the restart case
waits 20 PHY cycles, which at 8.695 ns lands the restart in lane 1's
fetch request cycle, and at 8.0 ns in no lane's. A gap of 19 lands it at
lane 0, 21 at lanes 2 and 3, and 22 at lane 1. The design check allows
twelve bench runs, so the grade's design descriptions run the restart case
with ``+restart_gap=22`` in place of the default, and the restart window
check takes the same gap at the grade. Mutant 104 is then caught in that
run, and the grade's survivors are those of 115 MHz: 19, 27, 28, 31, 33,
and control 94, 97, 106.

The top's reset check (``make gatun_rect-xcheck``) and the long-pause bench
are locked with ``clk`` at 8.695 ns, so they run so at both grades. They
judge the RTL, which is the same.

Path classes after
------------------

On the grade's final layouts (the lane budgets set again), at the final
stage as above, no endpoint fails and every class has at least +0.34 ns:

.. list-table:: Path classes at the final stage, after
   :header-rows: 1
   :widths: 12 30 18 18 22

   * - Level
     - Class
     - Endpoints within 1 ns
     - WNS
     - Worst path ends at
   * - lane
     - Newton loop
     - 551
     - +0.342
     - ``u_newton.g_mult[1].u_mult.a_q[9]``
   * - lane
     - clock gate enables
     - 11
     - +0.442
     - ``u_focal_gate.u_cell/GATE``
   * - lane
     - pose SRAM
     - 10
     - +0.660
     - ``u_att_table`` ``A_ADDR[7]``
   * - lane
     - lane ports
     - 93
     - +0.735
     - ``scan_out[0]``
   * - lane
     - other
     - 26
     - +0.504
     - ``u_kernel.term[39]``
   * - top
     - scan enable
     - 84
     - +0.514
     - ``u_ring.u_phy_control.phy_trim[6]/SCE``
   * - top
     - line-cache SRAMs
     - 597
     - +0.360
     - ``g_pair[3]`` ``A_ADDR[1]``
   * - top
     - lane ports, return bus, clock gate enables
     - 0
     - more than +1
     -
   * - top
     - top ports
     - 3
     - +0.643
     - ``u_dealer.u_gp_skid.in_ready``
   * - top
     - other
     - 57
     - +0.498
     - ``u_pose.u_pose_skid.skid_data[60]`` (reset recovery)

Before and after
----------------

Before is both levels at 8.0 ns with the 115 MHz settings (commit 7b5baf9),
after is the grade as released (the layouts of 40f32e9, rebuilt from a
clean checkout in R17). Release 1.2's 115 MHz design is given beside
them. Slack is from sign-off where it ran and from the flow's final stage
where not, power over the workload's busy span.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 115 MHz, release 1.2
     - 8.0 ns, before
     - 8.0 ns, after
   * - Lane setup / hold, sign-off
     - +0.448 / +0.081 ns
     - +0.290 / +0.059 ns
     - +0.400 / +0.069 ns
   * - Top setup / hold, sign-off
     - +0.694 / +0.060 ns
     - flow only: -0.547 ns (TNS -24.568 ns) / +0.081 ns
     - +0.353 / +0.106 ns
   * - Flat timing, func setup / hold
     - +0.694 / +0.081 ns
     - not run (top not closed)
     - +0.352 / +0.018 ns
   * - Worst lane class, final stage
     - clock gate enables +0.356 ns
     - Newton loop +0.230 ns
     - Newton loop +0.342 ns
   * - Worst top class, final stage
     - line-cache SRAM +0.647 ns
     - scan enable -0.682 ns (564 failing, TNS -88.158 ns)
     - line-cache SRAM +0.360 ns
   * - Lane cells, synthesis / placed
     - 30,249 / 35,509
     - 30,532 / 36,584
     - 30,519 / 35,882
   * - Lane outline, utilization at placement
     - 2,021.28 x 760 um, 52.0%
     - 2,028.96 x 760 um, 52.1%
     - 2,029.44 x 760 um, 52.1%
   * - Lane cell area
     - 619,897 um2
     - 626,505 um2
     - 622,882 um2
   * - Top cells, synthesis / after the tree
     - 14,673 / 26,111
     - 14,619 / 26,870
     - 14,695 / 26,770
   * - Strip
     - 6,666.72 x 1,602.72 um
     - 6,682.08 x 1,602.72 um
     - 6,683.04 x 1,602.72 um
   * - Top cell area
     - 542,121 um2
     - not signed off
     - 545,155 um2
   * - Power, lane / top with four lanes
     - 17.175 / 85.956 mW
     - 18.611 mW / not signed off
     - 18.695 / 93.198 mW
   * - Lane budgets, worst lane side / top side
     - +0.259 / +0.532 ns
     - not run
     - +0.225 / +0.479 ns

The busy span of the workload is 66,000 ns at 8.0 ns against 71,734 ns at
8.695 ns, the same 8,250 cycles, so power rises with the clock while the
energy of the workload stays the same (1,228 nJ a lane at 8.0 ns, 1,232 nJ
at 8.695 ns).

Not done
--------

- The lane's outline at the grade, 1,542,374 um2, is 826 um2 inside the
  outline goal of 1,543,200 um2; a lane 1.1 um wider would miss it.
- Flat hold in functional mode is +0.018 ns, at ``pix_valid``: flat timing
  counts the output's hold from the mean clock arrival over every register,
  the lanes' included, and the top's own sign-off, which counts only the
  top's registers, gives +0.106 ns.
- The restart case at 8.0 ns lands its restart at lane 1 only, as it does
  at 8.695 ns; gaps of 19 and 21 would reach the other lanes, but the
  design check allows no further bench run.
- No power goal is set for the grade.
