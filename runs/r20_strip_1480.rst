R20: the 1,480 um strip derivative, release 1.6
================================================

A second chip leaves the rectifier a strip at most 1,480 um tall, against
the 1,602.72 um of the released strip. Release 1.6 is a derivative for it:
release 1.5's function at 115 MHz with lower and longer lanes and a longer
top (plan, The 1,480 um strip). It is a full build from the RTL of the
ECO's patched copy, with the spare cells placed by release 1.4's step and no
ECO stage, made by ``make STRIP=1480`` into ``build/rect_lane_s1480`` and
``build/gatun_rect_s1480``. Its sign-off configurations include the same
locked limits and run in the patched copy, whose bench reads the patched
case files. The released builds are not touched.

Plan and review
---------------

The plan derived the outline before any layout: 182-row lanes of 694.8 um,
so a strip of 1,470.42 um (389 rows), and the lane's width from the
netlist at 52%. Three reviews of that section (design review, DR-34 to
DR-41) changed four things before the first floorplan: the rule at the
SRAM edges became a width (3.6 um of each cut gcell) for every edge of every
line-cache SRAM, the channel reach grew to 1,400 um for the longer lane
channel, the lane's reach to a spare register to 1,500 um, and the lane's
budgets were fixed at the 115 MHz values before the lane was built.

Plan against layout
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - Plan
     - As built
   * - Lane
     - 2,209.44 x 694.8 um, 1,535,119 um2
     - 2,208.48 x 694.8 um, 1,534,452 um2 (8,748 um2, 0.57%, under the
       goal): the patched netlist is 564,694 um2 after scan, 383 um2 less
       than the released one
   * - Lane placed, spares included
     - 51.0% to 52.5%
     - 52.3% of 1,514,723 um2
   * - Strip
     - 7,043.04 x 1,470.42 um, 4.79:1
     - 7,041.12 x 1,470.42 um, 4.79:1, 10,353,403 um2 (360,797 um2 under
       the goal)
   * - SRAM columns (west, east)
     - moved less than a gcell from 2,763.48 and 3,888.16 um
     - 2,761.36 and 3,891.76 um, away from the spine
   * - Spine, corridors
     - 340.2 um, 140 um
     - 345.92 um, 137.88 and 136.40 um
   * - Column middle
     - 345.06 um
     - 342.65 um (pairs at y = 20.53 and 905.86 um)
   * - Narrowest open width of a gcell at an SRAM edge
     - 3.6 um
     - 3.76 um; TopMetal1 straps 12.44 um from every SRAM side
   * - Lane pins
     - 432 on 674.8 um
     - 432, in 7 groups (the lane's floorplan check)
   * - ``cam_stopped`` register and its inverter
     - in a 20 um box at the middle of the four pins
     - box at (3,708.1, 725.2) um
   * - Lane spare cells
     - 200 um to a cluster, 1,500 um to a register
     - 31 clusters (6 with a register), 446 cells, 1.28%; 183.5 um and
       1,263.8 um
   * - Top spare cells
     - 600 um, channels 1,400 um, none within 100 um of a channel's end
     - 26 clusters (19 with a register), 402 cells, 1.57% of the placed
       function cells (the check's bound is 1.6%) and 1.40% at the route;
       580.3 um, channel cells within 1,255 um

How it went
-----------

The lane was laid out once (commit 4c7e85b) and met timing and its checks
at the first try. Its place stage ran again unchanged when the spare step's
code changed, and gave the same database.

The top took four floorplan runs, each stopped by a check of the flow:

1. The register that drives the lanes' ``cam_stopped`` pins reaches them
   through an inverter, since it keeps its set value by an inverted output,
   and the floorplan stopped on "u_lane0/cam_stopped is not driven by the
   pose broadcast's register". The box now holds the register and any
   inverter or buffer after it.
2. The columns first moved toward the spine. The spine lost 8.4 um, and the
   power grid stopped on "a TopMetal1 strap comes within 5.40 um of an SRAM
   side": the grid fits the strap offset to the SRAM sides, and the new
   places left no offset a strap's width clear. The columns now move away
   from the spine, to the nearest places that meet both the gcell rule and
   the strap clearance (the same places as the review found).
3. The keep-out at channel ends also covered the gaps along the die's edges
   (lane to edge, SRAM to edge). It left 34 top cells with no free place in
   reach and gave 25 clusters, 1.65% of the cells, over the 1.6% share. It
   now applies to channels between two macros only: 22 clusters, 1.47% at
   the step.
4. The floorplan check then failed the spare distance of the row writer's
   far stage (1,241 um): the lanes' channel is exactly 40 um, which came out
   40.000000000000114 um in floating point, so the check saw no channel
   there. The check now allows 1 nm; the released tops' checks give what
   they gave.

The first layout that routed (0 gcells over capacity, 0 markers, setup
+0.404 ns and hold +0.067 ns in the flow) failed one rule in the top's
sign-off DRC::

    FAIL  drc          3 of 4 items passed, 943 s
            fail rule/TM2.bR: 1 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one line is wider than 2.5 um and the parallel run is more than 50.0 um is 5.0 um' at (5887.65, 741.26) in gatun_rect

The lanes' channel holds the pattern's VDD strap alone (centered at 734.025
um), and the grid generator mended the short VSS TopMetal1 straps there with
a 5 um VSS strap at 746 um, 4.475 um away; it keeps only the layer's plain
spacing. In release 1.4 the same mend stood 6.34 um away, by the channel's
place on the TopMetal2 track grid. The derivative's grid now draws that VSS
strap itself, 2.5 um wide and 5.5 um from the VDD strap (745.775 um), and the
generator adds none in the channel. The top was laid out again from its
power grid: setup +0.305 ns and hold +0.087 ns in the flow, again 0 gcells
over capacity and 0 markers.

The first clean ``make signoff`` of the released design at this point
stopped at the lane's floorplan with "flow: STRIP is not set", since the
setup's new hook read the variable without a default. It now defaults to
none, and the clean runs were started again (below).

Route
-----

The global route had no gcell over capacity before or after repair, and
detailed routing ended with no marker and no antenna fault, in both layouts
of the top. In the final one the route check reads the router's tightest
area at the corner of lane 2's pin edge and the east corridor (4,780.8 to
4,809.6 um, 820.8 to 849.6 um), at 116% of what detailed routing can fill,
which it filled. The congestion map is
``runs/gatun_rect_s1480_congestion.png``. The second layout placed 26 spare
clusters against the first one's 22: the placement moved, and the step found
37 cells with no free place in reach of a lattice site and covered them
with sites of their own. At 1.57% of the placed cells they stay under the
check's 1.6%, with little room.

::

    PASS sram_edges: every line cache SRAM edge leaves its 7.2 um gcell 3.76 um or more (target 3.6 um)
    PASS route: 0 gcells over capacity by the router's report, 0 overflows in its final table; gcell 7.2 um, 664 along x and 1599 along y over 90% of their free tracks by the map

Sign-off
--------

Both levels were signed off in the patched copy, the lane and the top each in
a run with ``--record`` that wrote their rows of ``runs/signoff.csv``::

    SIGNOFF PASS rect_lane_s1480: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gatun_rect_s1480: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lock check is not applicable in the copy, as for release 1.5's ECO, and
``signoff lock`` in the project gives LOCK PASS. The top's worst setup path
runs from the row writer's line register to a line-cache SRAM's address
(+0.138 ns), the class that R18 named for the 125 MHz grade. The recovery
paths from the core reset synchronizer keep +0.61 ns.

Flat timing of both levels with extracted parasitics (``make STRIP=1480
gatun_rect-flat``) passes in both modes at both corners, and both sides of
every lane port stay inside the 115 MHz shares::

    flat func slow: setup WNS 0.138 ns, TNS 0.000 ns
    flat func slow: setup lane cfg_* input, top's share 70%, lane side 0.291 ns, top side 0.236 ns over 256 pins
    flat func slow: setup lane cam_stopped input, top's share 60%, lane side 2.298 ns, top side 2.038 ns over 4 pins
    flat func fast: hold WNS 0.081 ns, TNS 0.000 ns
    flat shift slow: setup WNS 1.406 ns, TNS 0.000 ns

From a clean clone of 66b3699, ``make STRIP=1480 signoff`` took 5,393 s on
a shared machine: both levels SIGNOFF PASS (lane 29 checks, top 30, the
record check comparing with ``runs/signoff.csv``) and OWN CHECKS PASS (17).
``signoff run --release`` then passed at both levels in the copy, and ``make
STRIP=1480 handoff`` gathered 30 files and a manifest in
``build/handoff_s1480``. The GDS files are lane ``cdb90e98...`` and top
``4f5d0d40...``, the same as the working build's. A second clean clone, of
4ba9afb after the CI changes below, gave the same two GDS files and SIGNOFF
PASS at both levels.

Release 1.5 against the derivative
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5, 115 MHz (R19)
     - Release 1.6
   * - Strip
     - 6,666.72 x 1,602.72 um, 4.16:1
     - 7,041.12 x 1,470.42 um, 4.79:1
   * - Lane
     - 2,021.28 x 760 um, 52.2% placed
     - 2,208.48 x 694.8 um, 52.3% placed
   * - Lane sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Top sign-off
     - SIGNOFF OPEN (frozen check and goals, ``tool:``)
     - SIGNOFF PASS
   * - Lane setup / hold
     - +0.562 / +0.061 ns
     - +0.468 / +0.070 ns
   * - Top setup / hold
     - +0.686 / +0.086 ns
     - +0.138 / +0.101 ns
   * - Flat func setup / hold
     - +0.650 / +0.086 ns
     - +0.138 / +0.081 ns
   * - Least side of a lane port in flat timing
     - lane +0.354 ns, top +0.420 ns
     - lane +0.291 ns, top +0.236 ns
   * - ``cam_stopped``, top's side
     - +1.633 ns
     - +2.038 ns
   * - Top global route, gcells over capacity
     - 1 (the router's report), 0 in its final table
     - 0 and 0
   * - Lane power, busy span
     - 17.63 mW
     - 17.16 mW (goal 17.78 mW, 3.5% margin)
   * - Top power, busy span
     - 88.25 mW
     - 86.33 mW (goal 89.2 mW)
   * - Static IR, top's share
     - 0.229% (VSS)
     - 0.261% (plan estimate 0.27%)
   * - Lane spare clusters, with a register
     - 30, 8
     - 31, 6
   * - Top spare clusters, with a register
     - 18, 16
     - 26, 19
   * - Cells after synthesis, lane and top
     - 30,249 and 14,649
     - 30,166 and 14,643

The lane's power fell by 0.47 mW: 0.31 mW in its clock tree (2.86 against
3.17 mW), which has fewer spare registers to reach (6 against 8), and the
rest in its wires (2.05 against 2.08 m of wire). The top's follows its four lanes.

The released design from a clean checkout
-----------------------------------------

Release 1.4's bases and release 1.5's ECO must keep building byte for byte.
Clean clones of commit 5f344b1 ran ``make signoff`` and ``make GRADE=125
signoff`` side by side from 21:31 UTC, on a machine shared with the
derivative's runs. Every GDS equals R18's and R19's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - GDS (sha256, first 8 digits)
     - 115 MHz
     - 125 MHz
   * - Release 1.4 lane
     - d5c5b399
     - 86ebe94b
   * - Release 1.4 top
     - 4a333019
     - 4345c7e3
   * - Release 1.5 ECO lane
     - 0e442550
     - d2e78dfd
   * - Release 1.5 ECO top
     - 606e0918
     - d1d56976

The verdicts are R19's at both grades: the lanes SIGNOFF PASS, release 1.4's
top SIGNOFF OPEN on the listed mutant row, release 1.5's ECO lane SIGNOFF
PASS and its top SIGNOFF OPEN on the frozen check and its goals (``tool:``
rows), and the own checks are OPEN only on the listed rows.

Later commits changed the power grid script (the channel strap, behind a
setting that only the derivative gives) and the floorplan check's
tolerance. Copies of both clean build folders were brought up to date at
commit 6786d45 with ``make rect_lane-final rect_lane-views gatun_rect-finish
eco-layout``: only the top's power grid stage ran again, with its antenna
stage (by the script's date), the placement stage found the same power grid
database, and all eight GDS files kept the checksums above.

The kit's extra DRC rules
-------------------------

The sign-off leaves the kit's extra rules out over 10,000 cells, and the last
top run of them was on release 1.2's GDS (R15). They ran outside CI as in
R11, with the main deck's front-end, back-end, off-grid and angle tables off
(the sign-off runs those) and density off (no fill)::

    python3 .../run_drc.py --path=gatun_rect.gds --topcell=gatun_rect --run_dir=run
        --run_mode=deep --mp=1 --density_thr=4 --no_feol --no_beol --no_offgrid --no_angle --no_density

Release 1.5's 115 MHz ECO top (sha256 ``606e0918...``, the GDS of the clean
run above) from 20:41 to 23:58 UTC, 11,610 s for the extra rules on a loaded
machine: 292 rules, each with 0 errors, in the top's wiring, the lanes, the
SRAMs and the cells, and no marker in the pin and forbidden-layer tables::

    Number of DRC errors for maximum rule set: 0

The derivative's top (sha256 ``4f5d0d40...``, the GDS of the clean runs of
66b3699 and 4ba9afb) from 22:24 to 01:37 UTC, 11,273 s for the extra rules:
292 rules, each with 0 errors, and no marker in the pin and forbidden-layer
tables::

    Number of DRC errors for maximum rule set: 0

The PHY is an empty black box in both GDS files, so its inside was not
checked.

What failed or went unchecked
-----------------------------

- Four floorplan runs of the top and one sign-off failed before the layout
  above, as listed under How it went, and the first clean runs of the
  released design failed on the strip hook.
- CI took 1,055 s from a clean clone of 34cbb22 with an empty HOME, beside
  two single-core runs, so the derivative's floorplan checks and early
  sign-off (``make STRIP=1480 strip-ci``, about two minutes) joined it at
  4ba9afb. Its first try from CI's make rebuilt the derivative's lane 760
  um tall, since the calling make exported its own ``LANE_HEIGHT``; with
  ``STRIP`` set the height is now the derivative's alone. From a clean
  clone that share then failed at the top's early sign-off, which reads the
  lane's typical view ("there is no file
  build/rect_lane_s1480/rect_lane_typ.lib"), and CI took 1,337 s beside
  the derivative's second clean run. At 29f1ab8 the early sign-off builds
  all three lane views and ``make ci`` runs the front-end sign-off beside
  the flow's checks: CI passed in 1,037 s from a clean clone with an empty
  HOME, beside that clean run and an extra DRC run.
- The kit's extra DRC rules ran outside CI on the derivative's top GDS and
  on release 1.5's 115 MHz ECO top GDS (below). Density was not checked, as
  the strip has no fill.
- No 125 MHz grade of the derivative was built; the job asks for 115 MHz.
