R18: spare cells in the base layers, release 1.4
================================================

Release 1.3 had no spare cells, so any change of its logic needed a new
placement and every mask. This run puts clusters of spares into both
levels at both grades (plan, Spare cells). The RTL is release 1.3's; the
flow gains one step, ``spares::insert`` in ``flow/lib/spares.tcl``, which
each level's placement script calls after the scan chains are stitched and
before repair and the clock tree.

What a cluster holds
--------------------

Each cluster holds ``nand2_1``, ``nor2_1``, two ``inv_1``, ``a22oi_1``,
``o21ai_1``, ``mux2_1``, ``xnor2_1``, ``buf_4``, two ``antennanp`` and
three ``tielo``; a cluster with a register also holds ``dfrbpq_1`` and a
``tiehi`` for its reset. The logic cells are the most used functions of the
release 1.3 netlists (``a22oi_1`` 4,142 in the lane, ``inv_1`` 3,192,
``o21ai_1`` 3,035, ``nand2_1`` 2,662, ``nor2_1`` 2,108, ``xnor2_1`` 1,758
against 1,257 ``xor2_1``); the plan gives the reasons for the rest.

How many and where
------------------

The step covers the function's placed cells, and the pins where repair
will put the port buffers, with sites on a checkerboard lattice of pitch
equal to the reach, tries eight offsets of it and keeps the one with the
fewest sites, then adds a site for each cell left out. The reach is the
stated distance less 20 um for legalization. Cells in a channel between
two lanes or between a lane and the die's edge (40 um or less) get no
cluster inside it and are covered from its ends.

The first attempts, all at 115 MHz, each judged on the placed and routed
layout and the floorplan check:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Try
     - Change
     - Result
   * - 1
     - lane 200 um, top 500 um, a register in every cluster
     - lane 30 clusters (480 cells), check passes; top 26 clusters, 1.67%
       of its cells, over the 1.6% bound, and a port buffer 579 um from a
       cluster at 125 MHz; lane power 17.815 mW against the 17.78 mW goal
   * - 2
     - top 600 um and pins covered; registers only where needed to keep
       every cell within 400 um (lane) or 600 um (top) of one
     - lane 11 registers, but its tree had 1,000 buffers and two more
       levels, and the lane drew 17.835 mW; a repeater in the channel
       between lanes 0 and 1, added by repair after the step, 1,256 um
       from a cluster against 1,250
   * - 3
     - channel cells covered 150 um nearer, which brings clusters to the
       channels' ends; each register to the serving cluster nearest to an
       ungated register or clock gate
     - every check passes at both levels and grades; lane tree 965
       buffers, lane 17.430 mW; at 125 MHz the top's side of the scan
       outputs 0.023 ns over its share in flat timing (below)
   * - 4
     - the registers' reach also covers the pins, as the clusters' reach
       already did, since try 3's own checks failed on the lane's
       floorplan: a port buffer (``output6071``), which repair puts beside
       its pin after the step, was 447 um from a spare register
     - lane 14 registers, tree of 1,056 buffers, path depth 7 to 10, and
       17.849 mW against the 17.78 mW goal
   * - 5
     - in the lane, a register only in the clusters within 100 um of a sink
       that ``clk`` already reaches (a clock gate, an ungated register or
       an SRAM), so that it joins a leaf that is there anyway; the top
       keeps try 4's rule
     - lane 115 MHz 8 registers, tree of 968 buffers, 17.630 mW, setup
       +0.562 ns, SIGNOFF PASS; every function cell within 1,215 um of a
       spare register, so the lane's stated distance for them is 1,300 um.
       Lane 125 MHz: electrical check failed on one pose SRAM read data
       net, 68 fF against 64 fF
   * - 6
     - the 125 MHz grade's lane flow holds the pose SRAMs' read data nets
       to 58 fF in repair (``sram_output_cap``), 10% under the limit,
       since the placement estimate had met 64 fF where extraction gave
       68 fF; the 115 MHz lane's worst such net is 36.7 fF, and its
       setting stays at the limit
     - see the figures below

After the power recovery's clock gates, ``clk`` itself reaches only about
215 sinks in a lane, most of them in its east half; the rest of the
registers hang below the gates. The cause of try 2's power was read from
the tree builder's report:
``Fanout distribution ... 1:5``, path depth 8 to 10 against 7 to 8, and
``These families add 17 % to the latency of the tree``. Lone spare
registers far from any other ungated register got branches of their own,
and the whole tree was balanced to them. A layout with the spare gates
and no spare register (a scratch run, not kept) drew 17.324 mW, so the
gates cost little and the registers' placement decided the clock's share.

Placement figures
-----------------

The last layouts, from try 6 on, which the clean checkouts of release 1.4
rebuilt (below):

.. list-table::
   :header-rows: 1
   :widths: 22 20 26 32

   * - Level and grade
     - Clusters, with a register
     - Spare cells, share of the placed function cells
     - Worst distance to a cluster, to a spare register, in channels (stated)
   * - lane, 115 MHz
     - 30, 8
     - 436, 1.26% of 34,722
     - 184.6, 1,214.9 um (200, 1,300)
   * - lane, 125 MHz
     - 30, 10
     - 440, 1.25% of 35,227
     - 185.2, 1,181.3 um (200, 1,300)
   * - top, 115 MHz
     - 18, 16
     - 284, 1.13% of 25,128
     - 579.2, 579.2, 1,065 um (600, 600, 1,250)
   * - top, 125 MHz
     - 17, 14
     - 266, 1.08% of 24,701
     - 579.8, 579.8, 1,077 um (600, 600, 1,250)

Each lane register stands within 85 um (115 MHz) or 92 um (125 MHz) of a
sink on ``clk``, against the reach of 100 um.

The floorplan checks print these figures (``make rect_lane-check``,
``make gatun_rect-check``, each with ``GRADE=125`` for the grade).
``make spares-bad-input`` moved cluster 0 of the placed lane 1 mm east,
and the distance check failed (a lane register 252 um from the nearest
complete cluster); it cut ``spare_00_nand2/A`` from its tie, and the tie
check failed (``spare_00_nand2/A is open``). The scan trace's spare check
failed as it should on a copy of the lane netlist in which the first flop
of chain 0 was renamed ``spare_99_flop`` (``scan: 1 spare registers are on
a chain``), and otherwise prints ``the 13 spare registers of rect_lane lie
outside the chains and are not shifted``.

Sign-off
--------

The spares needed no entry in the sign-off configurations. Equivalence,
structure, crossings, LVS, DRC and the antenna check pass with them at
both levels and both grades. The flow's check for untimed endpoints and
registers passes right after the step (``flow::require_constrained
spares``).

Before and after
----------------

Release 1.3 is R17's clean build; release 1.4 is the working build of
8f19619, which the clean checkouts below rebuilt with the same GDS. Sign-off
slack at the slow corner (setup) and the fast corner (hold), both modes;
TNS is 0 in every run. Cells are the final DEF's components without fill,
spares apart. The lane's synthesized count does not change (30,249 and
30,519); the top's does a little (14,673 to 14,649 at 115 MHz, 14,695 to
14,658 at 125 MHz), since its synthesis reads the lane's new timing views.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure, release 1.3 to 1.4
     - lane, 115 MHz
     - top, 115 MHz
     - lane, 125 MHz
     - top, 125 MHz
   * - Cells, function and macros
     - 35,509 to 35,662
     - 28,255 to 28,347
     - 35,882 to 36,033
     - 28,948 to 27,153
   * - Spare cells
     - 0 to 436
     - 0 to 284
     - 0 to 440
     - 0 to 266
   * - Utilization at placement
     - 52.0% to 52.2%
     - 75.2% to 75.2%
     - 52.1% to 52.4%
     - 75.2% to 75.3%
   * - Outline, um
     - 2,021.28 x 760, kept
     - 6,666.72 x 1,602.72, kept
     - 2,029.44 x 760, kept
     - 6,683.04 x 1,602.72, kept
   * - Setup, sign-off, ns
     - +0.448 to +0.562
     - +0.694 to +0.686
     - +0.400 to +0.425
     - +0.353 to +0.189
   * - Hold, sign-off, ns
     - +0.081 to +0.061
     - +0.060 to +0.086
     - +0.069 to +0.059
     - +0.106 to +0.094
   * - Power, busy span, mW
     - 17.175 to 17.630
     - 85.956 to 88.247
     - 18.695 to 19.118
     - 93.198 to 95.454

One figure moved by more than 50 ps: the top's setup at 125 MHz, -164 ps,
on the line cache's address paths (``u_writer.first_line`` and the
arbiter's ``request_line`` registers to the SRAM address pins, about 40
gate levels of address arithmetic), the class that was also worst at
release 1.3. Along the way the same class and the lane's camera model gate
enables from the ``cfg_*`` ports moved by 0.1 to 0.25 ns between layouts
that differed only in the spare registers' sites or in one port budget
with 0.4 ns in hand (lane at 125 MHz: +0.517, +0.267 and +0.425 ns in
tries 3 to 6). The cause is the same in each: the spares enter before
repair and the clock tree, so every later stage finds another solution,
and these classes sit nearest to their limits. No setting was relaxed to
fit the spares; the spares take 0.2 to 0.3 points of the lane's
utilization.

Power
-----

``make power-breakdown`` on the sign-off runs gives the spares' rows
(typical corner, the workload's busy span, estimates):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Row
     - Lane, 115 MHz
     - Top, 115 MHz
   * - spare gates, ties and diodes: leakage
     - 0.04 uW (428 cells)
     - 0.02 uW (268)
   * - spare registers: internal power of their clock pins
     - 48.65 uW (8)
     - 97.42 uW (16)
   * - spare registers: leakage
     - under 0.01 uW
     - 0.01 uW
   * - spare registers: their share of the leaf clock nets' switching
     - 11.90 uW
     - 39.14 uW
   * - spares in all
     - 60.59 uW
     - 136.59 uW

The rest of the lane's rise, 0.4 mW, is in its clock tree (2.98 mW against
2.56 mW, 968 buffers against 937), which the spare cells changed. Both
levels stay inside their goals at 115 MHz (17.63 against 17.78 mW, and
88.25 against 89.2 mW).

The 125 MHz budgets
-------------------

At 125 MHz flat timing of try 3's layouts found the top's side of the
lanes' scan outputs 0.023 ns over its share of 76% (``u_lane1/scan_out``,
through three ``buf_1`` repeaters on the way to ``scan_out[2]`` at the north
edge), with the lane's side 0.824 ns inside its own. R16's rule gives each
side its need and half the path's slack: the top now takes 81%, in the
grade's lane constraints and sign-off configuration, and both levels were
built again with it. On the final layouts (try 6) every side is inside its
share but one: the top's side of ``cam_stopped`` is 0.166 ns over its 60%,
with the lane's side 1.959 ns inside, so the path has 1.793 ns to spare.
The same rule would give the top 73%, which means building the grade's lane
again; that was not done for this release, and the miss stands in
``signoff/pending`` (``own_125:flat_timing``). Since that run stops ``make
gatun_rect-flat`` at its first report, the grade's other three flat runs
were made apart (``make -k``): func hold +0.066 ns, shift setup +1.474 ns
and hold +0.065 ns.

The top's global route
----------------------

The own check of the top's global route (DR-2) fails at both grades with
the final layouts. At 115 MHz the router's congestion report lists one
vertical gcell at (3355.2, 1029.6) um with 4 wires on 3 tracks, where the
west SRAM column's east edge leaves the gcell a sliver of its tracks, and
its final table counts 0 overflows; no spare cluster stands within 400 um.
At 125 MHz the final table counts 1 overflow, and the router's tightest
area is the mouth of the channel between lanes 0 and 1 at the corridor,
40 um from the spare cluster that serves that channel. Detailed routing
ended without a marker at both grades, and the sign-off's routing, DRC,
LVS and antenna checks pass. Both stand in ``signoff/pending``.

Release 1.4
-----------

Release 1.4 is commit 8f19619. We ran ``make signoff`` and ``make GRADE=125
signoff`` side by side, each in a clean clone with an empty build folder and
seven jobs for the sign-off command (07:30 to 08:56 UTC, 86 minutes, on a
machine that also ran CI, both grades' release runs and the kit's extra DRC
rules), then ``signoff run --release`` on each level of each grade and
``make handoff`` at each grade in the same clones. Every GDS equals the
working build's (lane d5c5b399..., top 4a333019..., grade lane
86ebe94b..., grade top 4345c7e3...).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Run
     - 115 MHz
     - 125 MHz
   * - lane, ``make signoff``
     - SIGNOFF PASS, 29 checks (lock not applicable in a clone)
     - SIGNOFF PASS, 29 checks
   * - top, ``make signoff``
     - SIGNOFF OPEN, 29 passed, the mutant check open (25 of 30)
     - SIGNOFF OPEN, 29 passed, the mutant check open (25 of 30)
   * - own checks
     - OWN CHECKS OPEN: 27 pass, ``top_route`` open as listed
     - OWN CHECKS OPEN: 26 pass, ``top_route`` and ``flat_timing`` open
       as listed
   * - lane, ``--release``
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - top, ``--release``
     - SIGNOFF FAIL on the mutant check alone
     - SIGNOFF FAIL on the mutant check alone
   * - ``make handoff``
     - 30 files and a manifest
     - 30 files and a manifest; scan output budget 19% / 81%

We tried the pending ``tool:`` row again with the command's version 1.6d.
The check drew the same 30 mutants at both grades and left the same
survivors (19, 27, 28, 31, 33; control 94, 97, 106). Its proofs again ran
under ``prlimit --cpu=20`` and the pdr steps under ``--cpu=50`` (60 and 28
command lines in the 115 MHz proofs folder), so the rows stay.

CI (``.ci/run`` with an empty HOME) on a clean clone of 8f19619 passed in
1,580 s, beside both grades' ``make signoff`` runs on the same machine,
over the 20 minute aim. It now places the top and runs its floorplan
check, spares included, and the spare check's bad inputs.

The kit's extra DRC rules ran on the 115 MHz lane GDS (sha256
``d5c5b399...``) as in R15, outside CI, with the thread count pinned at
four (``run_drc.py ... --run_mode=deep --mp=1 --density_thr=4 --no_feol
--no_beol --no_offgrid --no_angle``), 07:22 to 08:09 UTC: no marker in the
maximum rule set (``Number of DRC errors for maximum rule set: 0``). Only
the whole-die density minimums fire for want of fill, as before (Metal4
11.45%, Metal5 12.36%, TopMetal1 10.61%, TopMetal2 0%).

Not run
-------

The kit's extra rules were not run on the top or on the 125 MHz GDS.
``make power-whole-run`` was not run again. No metal-only change has been
made with the spares yet. The scratch run without spare registers (17.324
mW) was made outside the repository and is not kept.
