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

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level and grade
     - Clusters, with a register
     - Spare cells, share of the placed function cells
     - Worst distance to a cluster, to a spare register, in channels
   * - lane, 115 MHz
     - 30, 13
     - 446, 1.28% of 34,724
     - 183.5, 360.7 um (targets 200, 400)
   * - lane, 125 MHz
     - 30, 13
     - 446
     - within 200 and 400 um
   * - top, 115 MHz
     - 17, 16
     - 270, 1.08% of 24,947
     - 579.2, 579.2, 1,089 um (targets 600, 600, 1,250)
   * - top, 125 MHz
     - 18, 17
     - 286
     - within 600, 600 and 1,250 um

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

Release 1.3 is R17's clean build; release 1.4's figures are the working
build of the commits of this record, which the clean checkout of R19
reproduces. Sign-off slack at the slow corner (setup) and fast corner
(hold), both modes; TNS is 0 in every run. Cells are the final DEF's
components without fill; the function's synthesized counts (lane 30,249
and 30,519, top 14,632 and 14,960) do not change.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - lane 115, 1.3
     - lane 115, 1.4
     - top 115, 1.3
     - top 115, 1.4
     - lane 125, 1.3
     - lane 125, 1.4
   * - Cells, function and macros
     - 35,509
     - 35,561
     - 28,255
     - 28,533
     - 35,882
     - see below
   * - Spare cells
     - 0
     - 446
     - 0
     - 270
     - 0
     - 446
   * - Utilization at placement
     - 52.0%
     - 52.3%
     - 75.2%
     - 75.2%
     - 52.1%
     - 52.4%
   * - Outline, um
     - 2,021.28 x 760
     - the same
     - 6,666.72 x 1,602.72
     - the same
     - 2,029.44 x 760
     - the same
   * - Setup, sign-off
     - +0.448
     - +0.386
     - +0.694
     - +0.610
     - +0.400
     - +0.267
   * - Hold, sign-off
     - +0.081
     - +0.081
     - +0.060
     - +0.075
     - +0.069
     - +0.070
   * - Power, busy span
     - 17.175 mW
     - 17.430 mW
     - 85.956 mW
     - 87.527 mW
     - 18.695 mW
     - 19.010 mW

Three setup figures moved by more than 50 ps:

- Lane, 115 MHz, -62 ps: ``cfg_sample0[6]`` to the camera model's clock
  gate ``u_sample0_gate`` (+0.386 ns; at release 1.3 the same class was
  the worst, ``cfg_focal`` to ``u_focal_gate`` at +0.448 ns). The ``cfg_*``
  inputs arrive at 70% of the period after the lane's mean clock arrival,
  and this gate's clock pin sits 0.54 ns before that mean in the new tree.
- Lane, 125 MHz, -133 ps: ``cfg_focal[8]`` to ``u_focal_gate``, the same
  class for the same reason. The layout before the scan output share was
  set again (below) gave +0.517 ns, so the class moves by more than
  0.2 ns between layouts that differ in one port budget with 0.4 ns in
  hand.
- Top, 115 MHz, -84 ps: the line cache's address paths, from
  ``u_arbiter.g_lane[2].request_line[0]`` to the SRAMs of pair 3 (+0.610
  ns; at release 1.3 ``u_writer.first_line[1]`` to pair 1 at +0.694 ns),
  about 40 gate levels of address arithmetic.

The cause is the same in each: the spares enter before repair and the
clock tree, so every later stage finds another solution, and these classes
are the ones that sit nearest to their limit. No setting was relaxed to
fit the spares; the spares take 0.3 points of the lane's utilization.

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
     - 0.04 uW
     - see R19
   * - spare registers: internal power of their clock pins
     - 79.13 uW (13)
     - see R19
   * - spare registers: their share of the leaf clock nets' switching
     - 26.34 uW
     - see R19
   * - spares in all
     - 105.52 uW, 0.61%
     - see R19

The rest of the lane's rise, 0.15 mW, is in its clock tree (2.70 mW
against 2.56 mW), which the spare registers changed. Both levels stay
inside their goals at 115 MHz (17.78 and 89.2 mW).

The 125 MHz scan outputs
------------------------

At 125 MHz flat timing found the top's side of the lanes' scan outputs
0.023 ns over its share of 76% (``u_lane1/scan_out``, through three
``buf_1`` repeaters on the way to ``scan_out[2]`` at the north edge), with
the lane's side 0.824 ns inside its own. R16's rule gives each side its
need and half the path's slack: the top now takes 81%, in the grade's lane
constraints and sign-off configuration. The lane and the top were built
again with it.

Not run
-------

The kit's extra DRC rules ran on the new lane GDS at 115 MHz (below, once
finished). The top's extra rules were not run (about 3 h at R15).
