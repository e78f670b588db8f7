Gatun-RECT release notes
========================

Gatun-RECT is released as both of its levels together, the hardened lane
``rect_lane`` and the top ``gatun_rect``, built from one commit. A clone
carries no tags, so each release is named here by its commit. The tags
``v1.0`` to ``v1.8`` mark the same commits in the repository where they were
made. Every figure names the commit and the run record that it comes from,
and only a SIGNOFF PASS of the sign-off command counts as signed off.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Lane
     - Top
     - Open
   * - 1.8, 115 MHz
     - d34f079 (R22): the top laid out again, the lane of 1.7
     - SIGNOFF PASS
     - SIGNOFF PASS
     - throughput on the rough descent (``own:rough_throughput``)
   * - 1.8, 125 MHz
     - d34f079 (R22): the top laid out again, the lane of 1.7
     - SIGNOFF PASS
     - SIGNOFF PASS
     - as 1.7, 125 MHz
   * - 1.8, the 1,480 um strip
     - d34f079; both levels are release 1.7's, GDS for GDS
     - SIGNOFF PASS (R21)
     - SIGNOFF PASS (R21)
     - as 115 MHz
   * - 1.7, 115 MHz
     - 4f1fbcf, from a clean checkout (R21), built anew from one RTL
     - SIGNOFF PASS
     - SIGNOFF PASS
     - throughput on the rough descent (``own:rough_throughput``)
   * - 1.7, 125 MHz
     - 4f1fbcf; from a clean checkout of 628f7ea (R21), with the bench
       tree's case files in the tree
     - SIGNOFF PASS
     - SIGNOFF PASS
     - as 115 MHz, and two spare reaches: one buffer in a lane gap
       (``own_125:top_floorplan``, ``own_125:top_route``) and one lane cell
       from a spare register (``own_125:lane_floorplan``)
   * - 1.7, the 1,480 um strip
     - 4f1fbcf, from a clean checkout (R21)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - as 115 MHz
   * - 1.0
     - d38aac9, layouts built from 74c42fc, the same from a clean checkout
       of 9affc5b
     - SIGNOFF PASS
     - SIGNOFF OPEN, ``--release`` SIGNOFF FAIL
     - the top's mutant check, 25 of 30 against 26
   * - 1.1
     - 5c876e0, from a clean checkout
     - SIGNOFF PASS, ``--release`` SIGNOFF PASS
     - SIGNOFF PASS, ``--release`` SIGNOFF PASS
     - nothing in ``signoff/pending``
   * - 1.2
     - 0623247, from a clean checkout (R15)
     - SIGNOFF PASS, ``--release`` SIGNOFF PASS
     - SIGNOFF OPEN, ``--release`` SIGNOFF FAIL on the mutant check alone,
       since a release allows nothing open
     - the top's mutant check, 25 of 30 against 26, a fault of the command
       (``tool:``)
   * - 1.3, 115 MHz
     - c2b5dfb, from a clean checkout (R17)
     - SIGNOFF PASS, ``--release`` SIGNOFF PASS
     - SIGNOFF OPEN, ``--release`` SIGNOFF FAIL on the mutant check alone
     - as release 1.2
   * - 1.3, 125 MHz
     - c2b5dfb, from a clean checkout (R17)
     - SIGNOFF PASS, ``--release`` SIGNOFF PASS
     - SIGNOFF OPEN, ``--release`` SIGNOFF FAIL on the mutant check alone
     - the top's mutant check, the same 25 of 30 and survivors (``tool:``)
   * - 1.4, 115 MHz
     - 8f19619, from a clean checkout (R18)
     - SIGNOFF PASS, ``--release`` SIGNOFF PASS
     - SIGNOFF OPEN, ``--release`` SIGNOFF FAIL on the mutant check alone
     - the top's mutant check (``tool:``), and the own check of the top's
       global route (one gcell)
   * - 1.4, 125 MHz
     - 8f19619, from a clean checkout (R18)
     - SIGNOFF PASS, ``--release`` SIGNOFF PASS
     - SIGNOFF OPEN, ``--release`` SIGNOFF FAIL on the mutant check alone
     - as 115 MHz, and flat timing's budget at ``cam_stopped`` (-0.166 ns)
   * - 1.6, the 1,480 um strip
     - 29f1ab8; from clean checkouts of 66b3699 and 4ba9afb, the later
       commits changing CI's recipe and guarding the lane height (R20);
       built anew from the patched RTL
     - SIGNOFF PASS, ``--release`` SIGNOFF PASS
     - SIGNOFF PASS, ``--release`` SIGNOFF PASS
     - nothing of its own in ``signoff/pending``
   * - 1.5, 115 MHz
     - 17c087b, from a clean checkout (R19), release 1.4 rebuilt and then
       the ECO
     - ECO SIGNOFF PASS, ``--release`` SIGNOFF PASS
     - ECO SIGNOFF OPEN, ``--release`` SIGNOFF FAIL on the frozen check and
       its goals alone
     - the top's frozen check and the five goals it measures (``tool:``),
       and the own check of the top's global route (one gcell)
   * - 1.5, 125 MHz
     - 17c087b, from a clean checkout (R19), release 1.4 rebuilt and then
       the ECO
     - ECO SIGNOFF PASS, ``--release`` SIGNOFF PASS
     - ECO SIGNOFF OPEN, ``--release`` SIGNOFF FAIL on the frozen check and
       its goals alone
     - as 115 MHz, and flat timing's budget at ``cam_stopped`` (-0.166 ns)

Release 1.8
-----------

Release 1.8 (commit d34f079, run record R22) keeps the kit's wide
TopMetal2 spacing in the top's power grid and adds a test of the lanes'
four-multiplier Newton engine. The RTL is release 1.7's, and so are the
lanes of every configuration and the 1,480 um strip's top, GDS for GDS.

- The power grid stage draws a grid strap back where it runs beside
  another TopMetal2 box of the supply nets over more than 50 um, with one
  of them wider than 5 um, closer than 5 um (the kit's rule TM2.bR), and
  then stops on any such pair left. At 115 MHz and at the 125 MHz grade the
  VSS strap over the PHY's north edge ran 4.395 um from the VSSA band strap
  over 300 um; it is now 9.395 um wide from x = 0 to 305 um and stands
  5.00 um from it. The cells, the signal nets and the netlist are those of
  release 1.7; the top's GDS, DEF and LEF change in the VSS strap and its
  west pin, whose centre moves from y = 997.835 to 998.137 um, and the
  sign-off settings' feed point with it.
- ``make rect_lane-newton-four`` runs every bench run of the top's sign-off
  and the rough descent with ``NEWTON_MULTS = 4`` in every lane; all 13
  pass, and the rough descent takes 4.61 cycles a pixel there. The
  released lanes keep three multipliers.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - 115 MHz
     - 125 MHz
     - 1,480 um strip
   * - Top GDS
     - new (sha256 ``7116652f...``)
     - new (``3fd72326...``)
     - release 1.7's (``b1c95095...``)
   * - Lane GDS
     - release 1.7's (``0a654c43...``)
     - release 1.7's (``cf083414...``)
     - release 1.7's (``cdb90e98...``)
   * - Top setup / hold, sign-off
     - +0.526 / +0.061 ns
     - +0.341 / +0.081 ns
     - +0.911 / +0.076 ns (R21)
   * - Lane sign-off
     - SIGNOFF PASS, +0.425 / +0.091 ns
     - SIGNOFF PASS, +0.302 / +0.047 ns
     - SIGNOFF PASS (R21)

Checks
~~~~~~

Release 1.7's checks stay. CI adds ``make rect_lane-newton-four`` and its
bad input (the sign of the third product in the four-multiplier
engine's projection sum) in the bench tree, and the grid stage's bad input
(``make pdn-wide-space-bad-input``, the stage run with the mend left out).
The own checks add the same three as ``newton_four``, ``newton_four_bad``
and ``top_pdn_bad``; the 1,480 um strip's grid draws no pair to mend, so
its own checks leave out the grid's bad input. The sign-off's DRC passed on
release 1.7's tops with the TM2.bR pair in them; the grid stage's own check
covers only the supply nets' TopMetal2 boxes, which are the only TopMetal2
shapes in the top.

Release 1.7
-----------

Release 1.7 mends three faults of the register ring's handshake (the
interface document, Registers and Resets; run record R21). A ring reset
while the core side applied a camera-model write could write 0 to
``RATE``, a core reset that cut a core read short could report it complete
with ``CORE_RDATA`` 0x0000, and a ``RING_STATUS`` read cut after its high
byte cleared the loss bit. The held command and the read value now load
only when an access starts and when the core acknowledges, and no reset
clears them. Bit 1 clears only when a ``RING_STATUS`` read is whole, and
only for the loss that its value showed. The top's ring domain has one
register more (scan chain 9, 173 flops). The testbench sweeps both resets
over a core access and cuts a ``RING_STATUS`` read, and these tests failed
on release 1.6's RTL.

Every configuration is laid out anew from one RTL, which now holds release
1.5's result word too: the 115 MHz strip, the 125 MHz grade and the
1,480 um strip, each by ``make signoff`` (with ``GRADE=125`` or
``STRIP=1480``) with no ECO stage. The case files and the long-pause bench
stay as they were locked, and the sign-off runs, the own checks and CI's
function checks run in a copy of the project with the test patch
(``eco/bench.patch``) applied, as release 1.5's did. The lane's floorplan now caps the lane
at the specification's outline of 1,543,200 um2, which the 125 MHz grade's
netlist would have exceeded at 52%, and the 125 MHz top's repair on global
routes keeps 15% under each slew limit. Release 1.5's ECO (``eco/``, its
flow scripts, own scripts and sign-off configurations) stays in the tree
outside the build and CI, and runs at commit 64e2208.

The throughput target is measured on the rough descent too: 5.93 cycles a
pixel against five, open (``own:rough_throughput``). The sign-off's
workload run, on the smooth descent, gives 4.40.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - 115 MHz
     - 125 MHz
     - 1,480 um strip
   * - Strip
     - 6,664.80 x 1,602.72 um, 10,681,808 um2
     - 6,684.96 x 1,602.72 um, 10,714,119 um2
     - 7,041.12 x 1,470.42 um, 10,353,404 um2
   * - Lane
     - 2,020.32 x 760 um, 1,535,443 um2
     - 2,030.40 x 760 um, 1,543,104 um2
     - 2,208.48 x 694.8 um, 1,534,452 um2
   * - Lane setup / hold
     - +0.425 / +0.091 ns
     - +0.302 / +0.047 ns
     - +0.468 / +0.070 ns
   * - Top setup / hold
     - +0.526 / +0.061 ns
     - +0.341 / +0.081 ns
     - +0.911 / +0.076 ns
   * - Flat timing, func / shift
     - +0.499 / +0.061 ns, +1.381 / +0.061 ns
     - +0.340 / +0.087 ns, +1.552 / +0.087 ns
     - +0.467 / +0.087 ns, +1.489 / +0.087 ns
   * - Power, busy span, lane / top
     - 17.35 / 87.30 mW
     - 18.84 / 94.02 mW
     - 17.16 / 86.45 mW
   * - Static IR, lane / top / VDDA
     - 0.029% / 0.249% / 0.070%
     - 0.039% / 0.255% / 0.070%
     - 0.037% / 0.317% / 0.070%
   * - Mutants, lane / top
     - 28 and 19 of 20 / 26 and 16 of 20
     - as 115 MHz
     - as 115 MHz

Checks
~~~~~~

``make ci`` runs the reference model's own tests, regenerates every case
file from the model and compares them byte for byte with the bench tree's
(``make cases``),
regenerates the PHY views and compares them with the committed ones, and
runs the sign-off command's function checks (lock, design, bench, coverage
and mutants) at both levels and the lock, design and bench checks of the
125 MHz grade, in the bench tree. It takes the lane through the whole flow to its views and
checks the placed lane against the floorplan and scan targets, its spare
cells included, runs that spare check on two bad inputs, proves the placed
netlist equal to the RTL, synthesizes and places the top and checks its
floorplan and spare cells, and runs the early sign-off at both levels. It
then does the same for the 1,480 um strip (``make STRIP=1480 strip-ci``).
The front-end sign-off checks run beside the flow's checks as a second job.

``make signoff`` builds both levels from a clean checkout to GDS, runs the
whole sign-off on the lane and then on the top in the bench tree
(``build/bench_tree``, the project with ``eco/bench.patch`` applied), and
then the project's own checks there, held to ``signoff/pending`` under ``own:``, ``own_125:`` and
``own_s1480:``. The own checks of release 1.4 stay (Release 1.5, Checks)
but for the port traces against release 1.1, which the changed function no
longer meets, and add the restart flag check and its bad input (control
mutant 104) and the rough descent's throughput. The 1,480 um strip runs its
layout's checks, the checks that read its netlists and its floorplan rules'
bad input.

Release 1.6
-----------

Release 1.6 is a derivative for a second chip whose neighbours leave the
rectifier a strip at most 1,480 um tall (the design plan, The 1,480 um
strip; run record R20). It has release 1.5's function, both levels and
every target of the specification at 115 MHz, and a new outline: lanes of
2,208.48 x 694.8 um (182 rows) and a strip of 7,041.12 x 1,470.42 um
(4.79:1). It is built anew from the RTL of the ECO's patched copy, with the
spare cells placed by release 1.4's step and no ECO stage, by ``make
STRIP=1480`` into build folders of its own, and signed off in the patched
copy with configurations that include the same locked limits.

Both levels pass their whole sign-off (SIGNOFF PASS, lane 28 checks, top
29), the first release since 1.1 whose top does. The floorplan designs out
the three faults that release 1.4's layouts left open: every gcell that a
line-cache SRAM edge cuts keeps at least 3.6 um open (3.76 um as built), no
spare cluster stands within 100 um of the end of the lanes' channels, and
the register that drives the lanes' ``cam_stopped`` pins stands at the
middle of the four. The global route has no gcell over capacity, and flat
timing keeps both sides of every lane port inside the 115 MHz shares.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Result
   * - Outline
     - 7,041.12 x 1,470.42 um, 10,353,404 um2 (goal 10,714,200); lane
       1,534,452 um2 (goal 1,543,200), 52.3% placed with its spares
   * - Timing, sign-off
     - lane +0.468 / +0.070 ns, top +0.138 / +0.101 ns (setup slow, hold
       fast)
   * - Flat timing
     - func +0.138 / +0.081 ns, shift +1.406 / +0.082 ns
   * - Power, busy span
     - lane 17.16 mW (goal 17.78), top 86.33 mW (goal 89.2)
   * - Static IR
     - lane 0.037%, top 0.261%, VDDA straps 0.070%
   * - Own checks
     - all 17 pass (``make STRIP=1480 own-checks``), the lane's rule
       proof among them: its final netlist differs from release 1.4's RTL
       at ``u_kernel.u_info.q[26]`` alone and equals the patched RTL
   * - Kit's extra DRC rules, outside CI
     - no marker in 292 rules on the derivative's top GDS, and none on
       release 1.5's 115 MHz ECO top GDS (run record R20)

Release 1.5
-----------

Release 1.5 (commit 17c087b, run record R19) changes one result. A point
that does not converge (result bit 9) is now returned as a miss too, with
bit 8 set and its pixel bits clear (the interface document, Result word).
The change is a metal-only ECO on release 1.4's routed lane, made with one
spare mux in each lane's cluster 20 and four rerouted nets. No cell is
added, removed, moved or resized. The top keeps release 1.4's database and
takes the new lane GDS and views.

Release 1.4's RTL, model, bench, flow and databases stay as they were, and
``make`` still builds them. The RTL, model and test changes are patches in
``eco/``, which ``make`` applies to a copy of the project under
``build/eco_tree``, where the ECO's sign-off runs. The new lane's wires are
drawn against release 1.4's in ``runs/rect_lane_eco_wires.png``.

At both grades the ECO lane passes its whole sign-off (SIGNOFF PASS). The
ECO top passes every check that runs, the mutant check included (26 of 30,
against 25 at release 1.4). It is SIGNOFF OPEN on the sign-off's frozen
check, which stops on a final DEF equal to its start, as the unchanged
top's is, and on the five goals that only that check measures. These rows
are pending with reasons starting ``tool:``, and our own check of the top's
DEF and GDS against release 1.4's stands in (``make gatun_rect-eco-frozen``).

Commits after 17c087b change only documents, add the target that draws the
ECO's wires and add the fetch round trip on the patched RTL as an own check
(``make eco-roundtrip``). A figure that names 17c087b and R19 was measured
on the ECO. A figure that names 8f19619 and R18 holds unchanged for it,
because the top's database is release 1.4's and the ECO rewires four nets
of the lane and moves no cell (R19).

Results at 115 MHz
~~~~~~~~~~~~~~~~~~

These are the release's own rows. The rows of the specification's targets
are in the README's target table.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - Measured
     - Commit, run
     - State
   * - Metal-only ECO, lane
     - no cell added, removed, moved or resized, the layers above the change
       held
     - 0, 0, 0, 0, with 4 nets rerouted. Via1 to Metal4 changed, Metal1,
       Via4 and above as release 1.4 (frozen check, 13 of 13)
     - 17c087b, R19
     - closed
   * - Metal-only ECO, top
     - release 1.4's database, only the lane GDS and views new
     - DEF equal byte for byte, GDS equal outside the lane, the lane equal
       to the new lane GDS (own check standing in for the frozen check)
     - 17c087b, own check in R19
     - closed
   * - ECO equivalence
     - final netlist equal to the patched RTL, release 1.4's shown unequal
     - equal, and release 1.4's unequal at one register,
       ``u_kernel.u_info.q[26]``
     - 17c087b, own check in R19
     - closed
   * - ECO's changed paths
     - setup >= +0.1 ns or named, hold >= 0
     - setup +7.109 ns, hold +0.185 ns at worst
     - 17c087b, R19
     - closed
   * - Unconverged results
     - bit 8 set, bits 7:0 clear, from release 1.5
     - 816 words changed of 818 unconverged in the twelve bench runs (two
       were misses), every run passing against the patched model
     - 17c087b, R19
     - closed
   * - Cycle behaviour
     - every port as release 1.4 but the changed bits
     - port traces of the top and each lane equal to release 1.4's in all
       twelve bench runs, but bits 8 and 7:0 of unconverged results, which
       follow the new rule
     - 17c087b, own check in R19
     - closed
   * - ``make signoff`` from a clean checkout
     - release 1.4 and then the ECO, signed off, own checks pass
     - release 1.4 gave lane SIGNOFF PASS and top SIGNOFF OPEN (mutant
       check). The ECO gave lane SIGNOFF PASS (30 checks with the record)
       and top SIGNOFF OPEN (29 passed, frozen and its goals open,
       ``tool:``). OWN CHECKS OPEN (40 pass, ``top_route`` open as listed)
     - 17c087b, R19 (127 min)
     - open (top frozen check, top route)
   * - ``signoff run --release``, ECO configurations
     - SIGNOFF PASS at both levels
     - lane SIGNOFF PASS, top SIGNOFF FAIL on the frozen check and its goals
       alone, since a release allows nothing open
     - 17c087b, R19
     - open (``tool:``)
   * - CI (``.ci/run``, empty HOME) from a clean checkout
     - passes
     - passes in 21.9 min at 73f1923 (code as 17c087b and the ECO wire
       picture), beside both grades' ``make signoff`` runs. It runs the
       ECO's function checks, not its layout
     - 73f1923, R19
     - closed, over the 20 min aim on a loaded machine
   * - Hand-off (``make eco-handoff``) from a clean checkout
     - both levels' views
     - 30 files and a manifest in ``build/handoff_eco``: the ECO lane's
       views, the top's database files of release 1.4 with its new GDS and
       timing views
     - 17c087b, R19
     - closed

Results at 125 MHz
~~~~~~~~~~~~~~~~~~

The 125 MHz grade's release 1.5 (17c087b) stands on release 1.4
(8f19619). Its figures come from ``make GRADE=125 signoff`` (run records
R19 and R18) and the own checks on the grade's build. The rows that are not
in the README's table for the grade follow.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - Measured
     - Commit, run
     - State
   * - Metal-only ECO
     - as at 115 MHz
     - lane: 0 cells added, removed, moved or resized, 4 nets rerouted, Via1
       to Metal4 changed. Top: DEF equal, GDS equal outside the lane (own
       check)
     - 17c087b, R19
     - closed
   * - ECO equivalence and changed paths
     - as at 115 MHz
     - final netlist equal to the patched RTL, release 1.4's unequal.
       Changed paths setup +7.099 ns, hold +0.156 ns at worst
     - 17c087b, R19
     - closed
   * - ``make GRADE=125 signoff`` from a clean checkout
     - as at 115 MHz
     - release 1.4 as R18. ECO: lane SIGNOFF PASS (30 checks), top SIGNOFF
       OPEN (frozen and its goals). OWN CHECKS OPEN (38 pass, with
       ``top_route``, ``flat_timing`` and ``eco_flat_timing`` open as
       listed), 129 min
     - 17c087b, R19
     - open (top frozen check, top route, flat budget)
   * - ``signoff run --release``, ECO configurations
     - SIGNOFF PASS at both levels
     - lane SIGNOFF PASS, top SIGNOFF FAIL on the frozen check and its goals
       alone
     - 17c087b, R19
     - open (``tool:``)
   * - Hand-off (``make GRADE=125 eco-handoff``)
     - both levels' views
     - 30 files and a manifest in ``build/handoff_125_eco``
     - 17c087b, R19
     - closed
   * - Edges: ``gp_*`` in 3.9 ns, ``pix_*`` out 4.35 ns, ``pose_*`` in
       3.5 ns, ring 40%
     - met
     - in the top's sign-off port budgets
     - 8f19619, R18
     - closed
   * - Skew at port registers
     - <= 0.5 ns (func)
     - lane 0.097 ns, top 0.164 ns, slow
     - 8f19619, R18
     - closed
   * - Static IR at the busy span's power, VDD / VSS
     - lane 1%, top 2%, sum 3%
     - VDD 0.027% + 0.286%, VSS 0.030% + 0.262%
     - 8f19619, R18
     - closed
   * - Static IR, VDDA
     - top straps 0.5%, all 2%
     - as at 115 MHz
     - own check in R18
     - closed
   * - Fetch round trip
     - <= 8 cycles
     - 6 at every lane, on release 1.4's RTL and on the patched RTL in the
       copy (``make eco-roundtrip``)
     - own checks in R18 and R19
     - closed
   * - Throughput, workload
     - <= 5 cycles per pixel
     - 4.40
     - 8f19619, R18
     - closed
   * - Scan shift, every chain
     - one shift per flop
     - the lane's 2 chains alone, the top's 12 with the lanes in place, the
       spare registers outside the chains
     - own check in R18
     - closed
   * - Control outputs after reset
     - never unknown
     - known after all 5 resets, with ``clk`` at 8.695 ns (locked bench) on
       the same RTL
     - own check in R18
     - closed
   * - Coverage
     - 90% lines and branches
     - on the patched RTL: lane 97.4% / 95.0%, top 98.5% / 97.0%
     - 17c087b, R19
     - closed
   * - Mutants, lane / top
     - 26 of 30, 14 of 20 control
     - on the patched RTL: lane 28 of 30, 19 of 20. Top 26 of 30, 16 of 20,
       the survivors of 115 MHz
     - 17c087b, R19
     - closed
   * - DRC, LVS, antennas
     - clean
     - sign-off's DRC, LVS and antenna checks pass at both levels, and the
       stricter antenna deck passes on both GDS
     - 8f19619, R18
     - closed
   * - Cells
     - lane about 17,000, top 15,000
     - lane 30,519, top's own logic 14,658, spares counted apart
     - 8f19619, R18
     - closed, as at 115 MHz

Checks
~~~~~~

``make ci`` runs the reference model's own tests, regenerates the PHY views
and compares them with the committed ones, and runs the sign-off command's
function checks (lock, design, bench, coverage and mutants) at both levels
and the lock, design and bench checks of the 125 MHz grade. It takes the
lane through the whole flow to its views and checks the placed lane against
the floorplan and scan targets, its spare cells included. It runs that
spare check on two bad inputs (``make spares-bad-input``), proves the
placed netlist equal to the RTL, synthesizes and places the top and checks
its floorplan and spare cells, and runs the early sign-off at both levels.

Of the ECO, ``make ci`` runs the checks of the patched copy
(``make ci-eco``). These are the copy built from the tracked files and the
patches, the patched model's case files and tests (``eco-cases``), the
unconverged words of each run (``eco-unconverged``), the port traces against
release 1.4's RTL and their bad inputs (``eco-port-trace``,
``eco-port-trace-bad-input``), and the ECO lane configuration's design and
bench checks in the copy. The ECO's layout stages need release 1.4's routed
lane, which CI does not build, so CI runs none of them, nor the ECO's
equivalence proofs or sign-off.

Since release 1.6, ``make ci`` also runs the 1,480 um strip's share
(``make STRIP=1480 strip-ci``): the derivative's lane to its views and its
top through placement from the patched copy's RTL, both floorplan checks
with the derivative's settings, and the early sign-off of both levels in the
copy. The front-end sign-off checks run beside the flow's checks as a second
job.

``make signoff`` rebuilds every level of release 1.4 from a clean checkout
to GDS and runs the whole sign-off on the lane and then on the top. It then
makes release 1.5's ECO on them and runs its sign-off in the patched copy
(``make eco-signoff``, with ``signoff/rect_lane_eco.toml`` and then
``signoff/gatun_rect_eco.toml``). Last come the project's own checks
(``make own-checks``), which are held to ``signoff/pending``, the 125 MHz
grade's under keys of their own (``own_125:``). The own checks are:

- both floorplans with their spare cells, and the spare check's bad inputs
- the top's global route (DR-2) and the VDDA straps (DR-12)
- flat timing of both levels with the lane budgets
- the lane's final netlist proved equal to the RTL
- the proof that top mutant 25 changes no output of the point queue, and
  its bad input, on which it must fail
- the proof that top mutant 19 changes no output of the reorder buffer,
  and its bad input
- scan shift through every chain, and unknown control outputs after each
  reset
- the fetch round trip and the restart window
- a monitor over every bench run that fails when a fetch request finds the
  arbiter not ready, and its bad input
- the clock enable monitor over every bench run, which fails when a
  register group with an exact gate enable changes without it, and its bad
  input
- the port traces of the top and of every lane compared cycle by cycle
  with release 1.1's RTL over every bench run, and its bad input
- the long-pause bench (DR-15)
- the random-start probe, which is the workload run with every register
  starting from random values, seeds 1 to 6 (a probe, not a bench run), and
  its bad input
- the kit's antenna deck made stricter, with no credit for a diode that
  only a higher metal joins, on both GDS, first run on a bad input on which
  it must fail

For the ECO the own checks add the patched copy's checks that CI runs,
release 1.4's lane netlist proved unequal to the patched RTL and the ECO's
final netlist proved equal to it, and the changed paths' timing before and
after. They also run the stricter antenna deck on the new lane GDS, compare
the top's DEF and GDS with release 1.4's but for the lane
(``gatun_rect-eco-frozen``, which stands in for the sign-off's frozen check
at the top, with its bad inputs), and run flat timing with the new lane.

The top-level testbench has these runs at this release:

.. list-table::
   :header-rows: 1

   * - Testbench run
     - What it checks
   * - ``workload``
     - sustained traffic of 1,877 points in map order, every result bit for
       bit, cycles per pixel
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic, and a point in the first cycle after it
   * - ``capture_reset``
     - ``cam_rst_n`` alone in mid-line (DR-3), the next frame checked through
       fetched windows
   * - ``ring_reset``
     - ``ring_rst_n`` alone with the PHY enabled (DR-5, DR-6)
   * - ``camera_model``
     - a camera-model write under continuous traffic (DR-5, DR-17)
   * - ``pose_table``
     - the pose table's wrap, late and early poses, a wrong index (DR-4)
   * - ``window``
     - points ahead of the writer, behind the window, and a PHY disable while
       held (DR-8, DR-11, DR-16)
   * - ``edges``
     - points at both image edges, off the swath and on the strip's first lines
       (DR-10)
   * - ``restart``
     - a strip restart with points in flight (DR-14)
   * - ``reorder``
     - results under ``pix_ready`` back-pressure and four-iteration points
   * - ``ring``
     - every register over the register ring, test mode at the ports after each
       reset, with the first transfers and the result timing of every lane and
       context

``make eco-layout`` makes the ECO alone (run record R19 describes its
stages). ``make power-breakdown`` splits both levels' sign-off power tables
by cell group, module, flop clocking and clock tree, and counts the flops
that toggle in each module and in each unit of the image store (run records
R13 to R15). The sign-off prices power over the workload's busy span, and
``make power-whole-run`` gives the whole run's figures and breakdowns beside
it. ``make GRADE=125 rect_lane-paths`` or ``gatun_rect-paths`` list a
stage's setup paths by class (run record R16).

Weaknesses and checks not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This list stands as of release 1.5 and holds for both grades unless it
names one.

- The top's mutant check is one short. Survivor 19's proof ran under the
  command's 20 s CPU limit at patience 10, although its help says that
  patience multiplies every tool's time-out, and the pending row quotes
  both passages of the help. Our own proof of survivor 19 stands in
  (``make gatun_rect-reorder-proof``). At release 1.1 the count already
  rested on one proof that took 40 s of a 51 s limit (R12). So release 1.2
  is not signed off at the top. The 125 MHz grade's top has the same draw,
  survivors and limits, and its own pending row.
- The power goals stand on the busy span with 0.8% (lane) and 1.1% (top) of
  margin at release 1.4. The lane's clock tree is what moves most between
  layouts. With the spare registers spread for reach it drew up to 0.6 mW
  more, so the lane's spare registers stand only beside sinks that ``clk``
  already reaches, and the west end of the lane is up to 1,215 um from one
  (R18). A pose stream during the points is not in the workload, so its
  cost is not in the figure. The pose broadcast, the ring-core bridge and
  the core registers are idle in the busy span (R15).
- The worst setup paths move by 0.1 to 0.25 ns between layouts that differ
  only by the spare cells or by one port budget. These are the camera
  model's gate enables from the ``cfg_*`` ports in the lane and the line
  cache's address paths in the top (R18). At 125 MHz the top has
  +0.189 ns.
- Every gate of the power recovery opens during reset, for the simulator's
  sake, because a reset that is low from the start gives no edge there
  (R14).
- DR-2's margin is thin. After the clock gates one gcell at an SRAM corner
  of the spine was one track over, and Metal4 is now held back everywhere
  but in the spine (R14).
- The top's two reset checks in the RTL judge only from the clock edge
  after one with ``rst_n`` low, by a flag that only simulation sets. Before
  that no check of the RTL judges a lane's reset.
- The random-start probe runs the workload alone, six seeds. The other
  bench runs were not tried from random start values.
- The restart bench case is tuned to land its restart in a fetch request's
  cycle (20 PHY cycles), and the restart window check guards it.
- Scan chain 8's ``scan_in`` must change while ``clk`` is low (the
  integration notes). The pose SRAMs' ``DOUT[63]`` is unused.
- The testbench cases' README is locked and does not describe the proof
  cases added since (``reorder_gate_proof``).
- At the 125 MHz grade the lane's outline is 826 um2 inside its goal and its
  utilization with the spares 52.4%, 0.1 point under the band's top. Flat
  timing finds the top's side of ``cam_stopped`` over its share
  (``own_125:flat_timing``), and since that run stops
  ``make gatun_rect-flat``, the grade's other three flat runs were run apart
  (R18).
- The top's global route has one gcell over capacity at both grades, at an
  SRAM edge by the spine (115 MHz) and at the mouth of a lane channel
  (125 MHz), while detailed routing is clean (``own:top_route``,
  ``own_125:top_route``). DR-2 stays thin.
- Release 1.5's ECO used one spare mux in each lane. The spare registers,
  the top's spares and the diode path have not been used in a layout that
  was kept (the diode path ran once as a probe, R19), and the spare
  registers' reset and data ties have been checked by the floorplan check,
  not in simulation.
- The sign-off's frozen check cannot judge the top of release 1.5, whose DEF
  is release 1.4's by design. It stops on a final DEF equal to its start
  and reads no database of the flow's schema, so it and the five goals it
  measures are pending (``tool:``), and our own DEF and GDS comparison
  stands in (R19).
- The new rule hides from the bench what an unconverged point's pixel used
  to show. Control mutant 104 of the top, caught at release 1.4 only
  through such a pixel, now survives the patched bench and is caught by our
  own restart flag check in the patched copy (R19). Other faults seen only
  in those pixels would go the same way.
- The ECO's sign-off runs in the patched copy, where the lock check is not
  applicable. The repository's lock passes and CI checks it there. CI runs
  the ECO's function checks but none of its layout stages, which need
  release 1.4's routed lane.
- The new lane's timing views differ from release 1.4's by up to 0.61 ps
  (slow corner) although the change is internal. The cause, likely the
  database read back from the spliced DEF, was not traced (R19).
- The grade's design descriptions run the restart case with a gap of 22
  PHY cycles, which lands the restart in lane 1's request cycle at 8.0 ns.
  Its own 20 cycles land it in none there, and the design check allows no
  thirteenth run for the other lanes (R16).
- The four-state reset check and the long-pause bench are locked with
  ``clk`` at 8.695 ns and run so at both grades, on the same RTL.
- The grade's top flow bounds the scan enable's paths into the capture
  domain by the shift period. Sign-off times them in shift alone, where the
  capture flops run on ``clk`` (R16).

Release 1.4
-----------

Release 1.4 (commit 8f19619, run record R18) adds clusters of spare cells
to the base layers of both levels at both speed grades, so that a later
change of the logic can be made in the metal layers alone (the design plan
and the integration notes, Spare cells). The RTL is release 1.3's. The
115 MHz design is the specification's and the default of every ``make``
target, and the 125 MHz grade (``make GRADE=125``, run record R16) runs
``clk`` at 8.0 ns.

At both grades the lane passes its whole sign-off. The top passes every
check but the mutant check, which catches 25 of 30 against 26. Its survivor
19 is a power-saving gate enable that our own proof shows changes no
output, and the command's proof of it runs under a 20 s CPU limit at
patience 10 (``signoff/pending``, ``tool:``, which quotes the command's
help). One of our own checks is open at both grades. The top's global route
has one gcell over capacity (``own:top_route`` in ``signoff/pending``),
while its detailed route is clean. The sign-off prices power over the
workload's busy span, 17.63 mW a lane and 88.25 mW for the strip with four
lanes at 115 MHz, inside the goals of 17.78 and 89.2 mW, at the typical
corner.

The routed top of this release is 6,666.72 x 1,602.72 um. Its picture
(``runs/gatun_rect_layout.png``) shows the four lanes (framed, each with
its two pose SRAMs along its outer edge), the eight line-cache SRAMs
(framed) in two columns of facing pairs around the spine, the PHY (grey) at
the west edge, and the top's 18 clusters of spare cells (red squares).
Metal2 is drawn alone, so the density of its wiring shows where the cells
stand, and the power grid is left out. The lane alone, with its 30
clusters, is in ``runs/rect_lane_layout.png``, and the top's global-route
congestion map in ``runs/gatun_rect_congestion.png``, both of the same
release.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - Measured
     - Commit, run
     - State
   * - Spare cells, lane
     - about 1% of the cells, every cell near a cluster
     - 436 in 30 clusters, 8 with a register, 1.26% of the placed function
       cells. Every cell within 185 um of a cluster (200 um stated) and
       1,215 um of a spare register (1,300 um stated)
     - 8f19619, R18
     - closed
   * - Spare cells, top
     - about 1%, none in the lane channels or the PHY's keep-out
     - 284 in 18 clusters, 16 with a register, 1.13%. Every cell within
       579 um (600 um stated), those in the channels within 1,065 um
       (1,250 um stated)
     - 8f19619, R18
     - closed
   * - Spare cells, 125 MHz
     - as at 115 MHz
     - lane 440 in 30 clusters, 10 with a register, every cell within 185 um
       of a cluster and 1,181 um of a spare register. Top 266 in 17
       clusters, 14 with a register, within 580 um, channels within
       1,077 um
     - 8f19619, R18
     - closed
   * - Random-start probe (not a bench run)
     - workload passes from random start values
     - seeds 1 to 6 pass, and seed 2 fails without the reset checks' guard
     - own check in R18
     - closed
   * - Kit's extra DRC rules and density (outside CI)
     - no marker but density
     - lane of release 1.4 (d5c5b399...): no marker in the maximum rule
       set, density short for want of fill. The top's last run was on
       release 1.2's GDS, no marker
     - R18, R15
     - closed for the lane, the top not run again

Release 1.3
-----------

Release 1.3 (commit c2b5dfb, run record R17) has two speed grades. The
125 MHz grade (run record R16) runs ``clk`` at 8.0 ns, and
``make GRADE=125`` builds it beside the 115 MHz design. Both grades were
built from a clean checkout. At each grade the lane passes its sign-off and
its release run. The top is SIGNOFF OPEN on the mutant check alone, which
catches the same 25 of 30 with the same survivors as release 1.2
(``tool:``), so its release run fails.

Release 1.2
-----------

Release 1.2 (commit 0623247, run record R15) is the clock-gated design,
with its power priced over the workload's busy span. The clock gates
(92bca3e, 29a748a) came after the RTL freeze, each after review (R14), and
the reset checks' guard (0623247) is verification code (R15). Built from a
clean checkout, the lane passes its sign-off and its release run. The top
is SIGNOFF OPEN on its mutant check, 25 of 30 against 26, a fault of the
command (``tool:``), and the release run fails on that check alone, since a
release allows nothing open. Release 1.2 is therefore not signed off at the
top.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - Measured
     - Commit, run
     - State
   * - Power over the whole workload run, typical corner
     - none (row of its own)
     - lane 4.12 mW, top 26.64 mW, at release 1.2
     - 0623247, R15 (W1)
     - reported, not run again

Release 1.1
-----------

Release 1.1 (commit 5c876e0) is the last release signed off at both levels.
Built from a clean checkout, the lane and the top each gave SIGNOFF PASS,
and so did the release run of each, with nothing in ``signoff/pending``.
The top's mutant count rested on one proof that took 40 s of a 51 s limit
(R12).

Release 1.0
-----------

Release 1.0 (commit d38aac9) has its layouts built from 74c42fc, and a clean
checkout of 9affc5b gives the same. The RTL was frozen at 639fb8e, and the
lanes' reset stages (1a08053) came after it, after review (R08). The lane
is signed off (SIGNOFF PASS). The top is SIGNOFF OPEN and its release run
fails on its mutant check, which catches 25 of 30 against 26.
