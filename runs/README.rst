Runs
====

Each row is a run that decided something, with the stage it reached. Slack
is at the slow corner for setup and the fast corner for hold, in ns, from the
flow's own reports unless the row says sign-off. Overflow counts gcells over
the router's adjusted capacity at the final global route. DRC counts the
router's markers, or the sign-off check's faults where it ran.

.. list-table::
   :header-rows: 1
   :widths: 9 12 13 9 7 9 8 8 25

   * - Record
     - Commit
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - R01
     - 596400a
     - lane synthesis
     - +0.03 (estimate)
     - 0
     - -
     - -
     - -
     - 30,784 cells (plan 17,000)
   * - R02
     - e643e6f
     - lane placement
     - +0.810
     - 0
     - -
     - -
     - -
     - 49.2% of 2,778 x 600 um
   * - R02 (rebuilt)
     - b7f114e
     - lane final
     - +0.960
     - 0
     - +0.074
     - 0
     - 0
     - 50.4% of 2,154.24 x 760 um
   * - R05 (before)
     - b7f114e
     - top global route
     - +0.113
     - 0
     - +0.091
     - 1
     - not routed
     - 6,932.64 x 1,602.72 um, 76.0%
   * - R05, run e
     - 263723c
     - top detailed route
     - +0.303
     - 0
     - +0.011
     - 2
     - 22
     - 76.2%
   * - R05, run f
     - 263723c
     - top final, GDS
     - +0.393
     - 0
     - +0.086
     - 1
     - 0 router, 928 sign-off
     - 76.2%
   * - R06, lane
     - e06dc3d
     - lane sign-off
     - +0.912 (sign-off)
     - 0
     - +0.083
     - 0
     - 0
     - 1.637 mm2 die
   * - R06, top
     - c385c3d
     - top sign-off
     - +0.088 (sign-off)
     - 0
     - +0.081
     - 2
     - 0
     - 11.111 mm2 die, 76.1%
   * - R07, run c
     - 9efcd90
     - top sign-off
     - +0.051 (sign-off)
     - 0
     - +0.067
     - 0
     - 0
     - 11.111 mm2 die, 76.1%
   * - R08, run b
     - 1a08053
     - top global route
     - +0.457
     - 0
     - +0.067
     - 1
     - 0 router
     - 6,684.96 x 1,602.72 um, 75.3%
   * - R08, run e
     - f2d7873
     - top global route
     - +0.457
     - 0
     - +0.093
     - 0
     - 0 router
     - 6,684.96 x 1,602.72 um, 75.3%
   * - R08, lane
     - 74c42fc
     - lane sign-off
     - +0.939 (sign-off)
     - 0
     - +0.073
     - 0
     - 0
     - 2,023.68 x 760 um, 52.0% placed
   * - R08, top, first round
     - 3b7fc7a
     - top sign-off
     - +0.358 (sign-off)
     - 0
     - +0.073
     - 0
     - 0; 1 antenna net
     - 6,676.32 x 1,602.72 um
   * - R08, top
     - 74c42fc
     - top sign-off
     - +0.816 (sign-off)
     - 0
     - +0.083
     - 0
     - 0
     - 6,671.52 x 1,602.72 um, 75.4%
   * - R12, release 1.1
     - 5c876e0
     - both levels' sign-off and release run, clean checkout
     - +0.939 lane, +0.816 top (sign-off)
     - 0
     - +0.073 lane, +0.083 top
     - 0
     - 0
     - the GDS of 74c42fc, same checksums
   * - R14, first top route
     - 29a748a
     - top final
     - +0.961
     - 0
     - +0.094
     - 1
     - 0 router
     - 6,666.72 x 1,602.72 um, 75.3%
   * - R14, Metal4 free everywhere
     - 0099802
     - top detailed route
     - +0.618
     - 0
     - +0.096
     - 0
     - 0 router; 1 antenna net
     - 6,666.72 x 1,602.72 um, 75.3%
   * - R14, lane
     - eefadc0
     - lane sign-off
     - +0.448 (sign-off)
     - 0
     - +0.081
     - 0
     - 0
     - 2,021.28 x 760 um, 52.0% placed
   * - R14, top
     - eefadc0 (route of 1c2701f)
     - top sign-off
     - +0.694 (sign-off)
     - 0
     - +0.060
     - 0
     - 0
     - 6,666.72 x 1,602.72 um, 75.3%
   * - R15, release 1.2
     - 0623247
     - both levels' sign-off and release run, clean checkout
     - +0.448 lane, +0.694 top (sign-off)
     - 0
     - +0.081 lane, +0.060 top
     - 0
     - 0
     - the GDS of R14, same checksums
   * - R16, 8.0 ns with the 115 MHz settings
     - 7b5baf9
     - top final
     - -0.547 top, +0.435 lane
     - -24.568 top
     - +0.081 top, +0.065 lane
     - 0
     - 0 router
     - lane 2,028.96 x 760 um, 52.1% placed; strip 6,682.08 um
   * - R16, scan enable bounded in the flow
     - b267d33
     - both levels' sign-off
     - +0.290 lane, +0.363 top (sign-off)
     - 0
     - +0.059 lane, +0.072 top
     - 0
     - 0
     - as before
   * - R16, lane budgets set at 8.0 ns
     - 40f32e9
     - both levels' sign-off and flat timing
     - +0.400 lane, +0.353 top (sign-off)
     - 0
     - +0.069 lane, +0.106 top
     - 0
     - 0
     - lane 2,029.44 x 760 um, 52.1% placed; strip 6,683.04 um
   * - R17, release 1.3, 115 MHz
     - c2b5dfb
     - both levels' sign-off and release run, clean checkout
     - +0.448 lane, +0.694 top (sign-off)
     - 0
     - +0.081 lane, +0.060 top
     - 0
     - 0
     - the GDS of R14, same checksums
   * - R17, release 1.3, 125 MHz
     - c2b5dfb
     - both levels' sign-off and release run, clean checkout
     - +0.400 lane, +0.353 top (sign-off)
     - 0
     - +0.069 lane, +0.106 top
     - 0
     - 0
     - the GDS of R16's last layouts, same checksums
   * - R18, release 1.4, 115 MHz
     - 8f19619
     - spare cells; both levels' sign-off and release run, clean checkout
     - +0.562 lane, +0.686 top (sign-off)
     - 0
     - +0.061 lane, +0.086 top
     - 1 gcell by the router's report, 0 in its final table
     - 0
     - lane 1,536,173 um2 at 52.2%, strip 10,684,885 um2, both as R17
   * - R18, release 1.4, 125 MHz
     - 8f19619
     - spare cells; both levels' sign-off and release run, clean checkout
     - +0.425 lane, +0.189 top (sign-off)
     - 0
     - +0.059 lane, +0.094 top
     - 1
     - 0
     - lane 1,542,374 um2 at 52.4%, strip 10,711,042 um2, both as R17
   * - R19, release 1.5, 115 MHz
     - 17c087b
     - metal-only ECO on R18's lane; ECO sign-off in the patched copy, clean
       checkout
     - +0.562 lane, +0.686 top (sign-off)
     - 0
     - +0.061 lane, +0.086 top
     - 0 in the ECO's scratch route
     - 0
     - as R18: no cell added, removed, moved or resized
   * - R19, release 1.5, 125 MHz
     - 17c087b
     - as at 115 MHz
     - +0.425 lane, +0.189 top (sign-off)
     - 0
     - +0.059 lane, +0.094 top
     - 0 in the ECO's scratch route
     - 0
     - as R18
   * - R20, 1,480 um strip, lane
     - 66b3699
     - lane sign-off in the patched copy, clean checkout
     - +0.468 (sign-off)
     - 0
     - +0.070
     - 0
     - 0
     - 2,208.48 x 694.8 um, 52.3%
   * - R20, 1,480 um strip, first top
     - 5f344b1
     - top sign-off: DRC fails TM2.bR once, the grid's own mend in the
       lanes' channel
     - +0.404 (flow)
     - 0
     - +0.067 (flow)
     - 0
     - 1 (sign-off)
     - 7,041.12 x 1,470.42 um, 4.79:1
   * - R20, 1,480 um strip, top
     - 66b3699
     - top sign-off in the patched copy with the flow's VSS strap in the
       channel, clean checkout
     - +0.138 (sign-off)
     - 0
     - +0.101
     - 0
     - 0
     - 7,041.12 x 1,470.42 um, 4.79:1
   * - R21, 115 MHz, lane and top
     - fa672bf, 4f1fbcf
     - ``make signoff``, clean checkout; both levels SIGNOFF PASS
     - +0.425 / +0.526 (sign-off)
     - 0
     - +0.091 / +0.061
     - 0
     - 0
     - lane 2,020.32 x 760 um, strip 6,664.80 x 1,602.72 um
   * - R21, 125 MHz, first top
     - 0422974
     - top sign-off: the slew check fails on one pin of the inverted
       ``test_mode`` net (2.837 ns against 2.507 ns)
     - -
     - -
     - -
     - 0
     - 0
     - strip 6,684.96 x 1,602.72 um
   * - R21, 125 MHz, lane and top
     - 628f7ea
     - ``make GRADE=125 signoff``, clean checkout; both levels SIGNOFF PASS
     - +0.302 / +0.341 (sign-off)
     - 0
     - +0.047 / +0.081
     - 0
     - 0
     - lane 2,030.40 x 760 um, strip 6,684.96 x 1,602.72 um
   * - R21, 1,480 um strip, lane and top
     - fa672bf, 4f1fbcf
     - ``make STRIP=1480 signoff``, clean checkout; both levels SIGNOFF PASS
     - +0.468 / +0.911 (sign-off)
     - 0
     - +0.070 / +0.076
     - 0
     - 0
     - lane 2,208.48 x 694.8 um, strip 7,041.12 x 1,470.42 um
   * - R22, 115 MHz, lane and top
     - d34f079
     - ``make signoff``, clean checkout; the top laid out again with the
       grid's wide TopMetal2 spacing; both levels SIGNOFF PASS
     - +0.425 / +0.526 (sign-off)
     - 0
     - +0.091 / +0.061
     - 0
     - 0
     - lane 2,020.32 x 760 um, strip 6,664.80 x 1,602.72 um
   * - R22, 125 MHz, lane and top
     - d34f079
     - ``make GRADE=125 signoff``, clean checkout; the same; both levels
       SIGNOFF PASS
     - +0.302 / +0.341 (sign-off)
     - 0
     - +0.047 / +0.081
     - 0
     - 0
     - lane 2,030.40 x 760 um, strip 6,684.96 x 1,602.72 um

The records:

- R01, first synthesis: cell counts at full size and the choice of
  ``NEWTON_MULTS``.
- R02, lane placement: timing-driven placement and the repair slew target.
- R03, model precision: the reference model's word widths.
- R04, first bench: the first testbench runs on the RTL and the faults they
  found.
- R05, routing the top: pair channels, the power grid at the SRAM sides and
  the GDS merge.
- R06, sign-off: both levels' whole sign-off runs and the project's own
  checks.
- R07, the top's global route without overflow (DR-2): Metal5 no longer
  held back by the router, the route check reading the router's final
  table, and the sign-off of that layout.
- R08, closure at the frozen outline: the lanes at 52%, a reset stage for
  each lane, the global route at the narrower strip, the lane budgets and
  the antenna repair stage, with the sign-off of both levels.
- R09, the lane's register names: synthesis now names array bits as the
  RTL check reads them, so no lane register is listed as retimed. The
  record also gives the proof of the final netlist and the lane's timing
  exceptions.
- R10, surviving mutants: a proof for top mutant 25, a lane bench that
  kills lane mutant 96, the scan shift check for top mutant 32, and a check
  that the restart case still lands in its window.
- R11, the kit's extra DRC rules and density, run once outside CI on the
  lane's GDS (no marker in the extra rules) and on the top's.
- R12, the top's mutant check: every attempt from R08 on with its figure,
  the test-mode case that catches mutant 31, the command's proofs given
  more time, and the arguments for the survivors that stay.
- R13, power breakdown of release 1.1: the sign-off's power check of both
  levels by cell group, module, flop clocking and clock tree, with the share
  of cycles in which each register group clocked in every cycle loads.
- R14, clock gates for power recovery: the gates at both levels, the port
  traces against release 1.1, power and timing before and after, the
  top's route at the SRAM corner, and the top's mutant check held back by
  the command's proof limit.
- R15, release 1.2: power priced over the workload's busy span with the
  goals restated on it, the units at work there, the whole run as rows of
  its own, the reset checks guarded against the simulator's start values
  with the random-start probe, the pending mutant row, the kit's extra DRC
  rules on the gated GDS, and the release runs.
- R16, the 125 MHz grade: both levels at 8.0 ns, the worst paths by class,
  the scan enable's bound in the top's flow, the lane budgets set again at
  8.0 ns, the restart case's gap at the grade, and before and after.
- R17, release 1.3: both grades from a clean checkout, the release runs,
  the grade's hand-off, and the mutant row tried again.
- R18, spare cells and release 1.4: clusters of spares in both levels at
  both grades, six tries and what each showed, the spare registers and the
  lane's clock tree, the 125 MHz scan output share set again, before and
  after, and the release runs.
- R19, release 1.5: an unconverged point returned as a miss, by a
  metal-only ECO on release 1.4's lane at both grades; the patches and the
  patched copy, the level chosen, the spare used, the scratch routing
  session and the held nets, the layers and nets changed, the frozen
  figures, the changed paths before and after, the equivalence runs, every
  line of the test patch, the port traces, the mutant that the new rule
  hides and its check, and the release runs.
- R20, release 1.6: the derivative for a strip at most 1,480 um tall, its
  plan against its layout, the floorplan runs that the flow's checks
  stopped, the TopMetal2 spacing fault of the first top and the channel
  strap that mended it, both levels' sign-off and flat timing, release 1.5
  against the derivative, the clean runs that rebuild the released bases
  byte for byte, and the kit's extra DRC rules on two top GDS files.
- R21, release 1.7: the register ring's three handshake faults, their
  mend and the tests that failed before it, the rough descent's
  throughput, one RTL for every configuration, the lane outline cap and the
  125 MHz top's slew repair, and the clean sign-off runs of all three
  configurations.
- R22, release 1.8: the wide TopMetal2 spacing (the kit's rule TM2.bR)
  beside the PHY's bands, the grid stage's mend and check and its bad input,
  the four-multiplier engine's bench runs and their bad input, and the
  clean sign-off runs of the 115 MHz strip and the 125 MHz grade.

The sign-off command's figures for each level are in ``signoff.csv``, and
short excerpts of release 1.8's reports in ``signoff_rect_lane.txt`` and
``signoff_gatun_rect.txt``, ``signoff_rect_lane_125.txt`` and
``signoff_gatun_rect_125.txt`` for the 125 MHz grade (R22), and of release
1.7's in ``signoff_rect_lane_s1480.txt`` and ``signoff_gatun_rect_s1480.txt``
for the 1,480 um strip (R21), which release 1.8 keeps. The routed tops are pictured in ``gatun_rect_layout.png``,
``gatun_rect_125_layout.png`` and ``gatun_rect_s1480_layout.png``, the lane
in ``rect_lane_layout.png``, and the global routes' congestion maps in
``gatun_rect_congestion.png`` and ``gatun_rect_s1480_congestion.png`` (``make
gatun_rect-route-check``). The layout pictures mark the spare cell clusters
in red. Release 1.5's ECO runs are kept in ``signoff_*_eco.txt`` and
``rect_lane_eco_wires.png``, which draws its new wires in the 115 MHz lane
red and the removed ones blue, over release 1.4's Metal2 to Metal4.
