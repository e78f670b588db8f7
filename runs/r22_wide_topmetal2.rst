R22: wide TopMetal2 spacing at the top, and the four-multiplier engine under test, release 1.8
================================================================================================

Release 1.8 changes two things against release 1.7: the top's power grid
stage keeps the kit's wide TopMetal2 spacing beside the PHY's band straps,
and a bench check runs the lanes' four-multiplier Newton engine. The RTL,
the lanes' layouts and the 1,480 um strip's layout are release 1.7's.

Wide TopMetal2 spacing
----------------------

The kit's recommended rule TM2.bR: beside a TopMetal2 line wider than
5.0 um, over a parallel run of more than 50.0 um, the space is at least
5.0 um. Release 1.7's 115 MHz and 125 MHz tops broke it once each:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.7 (top GDS sha256 ``f49d75f8...`` at 115 MHz,
       ``ade71574...`` at 125 MHz)
   * - Shapes
     - the core grid's VSS strap, y = 992.835 to 1,002.835 um across the
       whole die, and the VSSA band strap over the PHY's northmost VSSA pin,
       y = 978.44 to 988.44 um from x = 0 to 300 um
   * - Space and run
     - 4.395 um over 300 um; the marker is at (150.00, 990.64) in
       ``gatun_rect``
   * - Sign-off
     - SIGNOFF PASS on that GDS (R21)

The grid generator keeps only the layer's plain spacing from other
TopMetal2 shapes, and the core pattern's strap at 997.835 um falls 4.395 um
above the PHY's band. The 1,480 um strip's die is 1,470.42 um tall and its
pattern falls elsewhere; its channel strap already stands 5.5 um from the
pattern's strap (R20).

The mend is in the power grid stage (commit cb51329). After the grid
generator, every pair of the supply nets' TopMetal2 boxes that runs side by
side over more than ``top2_wide_run`` (50.0 um), with one box wider than
``top2_wide_width`` (5.0 um), and stands less than ``top2_wide_space``
(5.0 um) apart, has the longer box drawn back on the side toward the
shorter, along the shorter's length and the spacing at each end, where no
via may stand. The stage then checks every pair again, across both axes,
and stops on any left. Its log at 115 MHz::

    pdn: VSS strap at 997.835 um drawn back to 993.440 - 1002.835 um from x = 0.00 to 305.00 um, 5.00 um from VSSA (was 4.395 um over 300.00 um)
    pdn: every pair of TopMetal2 boxes beside a line wider than 5.0 um, over more than 50.0 um, stands 5.0 um or more apart

The 125 MHz grade's log has the same two lines; the 1,480 um strip's
grid stage draws nothing back and passes the check.

At 115 MHz the routed DEF of release 1.8 differs from release 1.7's (built
again from commit 2c37953 to the same GDS, ``f49d75f8...``) only in the VSS
special net and the VSS pins: the components and the signal nets are equal
line for line. The VSS strap is now 9.395 um wide from x = 0 to 305 um and
10 um from there to the east edge; its west pin spans y = 993.44 to
1,002.835 um, and its east pin is unchanged.

Bad input: ``make pdn-wide-space-bad-input`` runs the grid stage from the
same floorplan with the mend left out (``TOP2_WIDE_MEND=0``) and requires it
to fail on the check. At 115 MHz and at the 125 MHz grade it fails on the
pair of release 1.7::

    pdn: VSS and VSSA TopMetal2 boxes 4.395 um apart over 300.00 um (0 992835 6664800 1002835 to 0 978440 300000 988440)

At the 1,480 um strip there is no pair to find, so the target refuses
``STRIP=1480``.

A KLayout query outside the project's checks, run once here on the top
GDS files, lists any two TopMetal2 shapes closer than 5.0 um over a
parallel run of more than 50.0 um, whatever their widths::

    polygons(134, 0).space(5.0.um, projection_limits(50.001.um, nil))

It found the one pair above on release 1.7's 115 MHz top and none on the
three top GDS files of release 1.8.

Four-multiplier Newton engine
-----------------------------

The lane's RTL holds the Newton engine with three multipliers, which is
built, and with four (``NEWTON_MULTS = 4``), which the specification
accepts and which is not built. No test elaborated the second: changing the
sign of the third product in its projection sum (``lane_newton.sv``, the
``num_bus`` line) passed every check in CI.

``tb/newton_four_tb.sv`` (commit b6ee00b) instantiates the top testbench
unchanged, sets ``NEWTON_MULTS = 4`` in all four lanes by ``defparam``, and
stops at time zero unless every lane's engine elaborated with four
multipliers; with one of the four ``defparam`` lines left out it stops
there. ``make rect_lane-newton-four`` runs it on the 12 bench runs of the
sign-off's top design description and on the rough descent
(``rough_workload``), 13 runs in about 20 s.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run, ``NEWTON_MULTS = 4``
     - 115 MHz
     - 125 MHz grade
   * - The 12 sign-off bench runs
     - all BENCH PASS, 0 errors
     - all BENCH PASS, 0 errors
   * - Workload (smooth descent)
     - BENCH PASS; 3.38 cycles a pixel, 13.50 a point in each lane
     - the same cycle counts
   * - Rough descent
     - BENCH PASS; 4.61 cycles a pixel (``cycles_per_pixel``), 18.13 a
       point in each lane
     - the same cycle counts

The rough descent's throughput at four multipliers is a simulated figure
only: no netlist or layout with four multipliers was made in this release,
and the released lanes have three (``own:rough_throughput``, 5.93 cycles a
pixel).

Bad input: ``make newton-four-bad-input`` writes that sign change into a
copy of the engine and runs the workload: BENCH FAIL with 1,833 wrong result
words, the first::

    FAIL 881665.7 ns: point 0 (lane 0, accepted cycle 101271, answered cycle 101388): got 000730bb (line 7, count 4, stop 0, off 0, nc 0, miss 0, pixel 187), expected 000730b5 (line 7, count 4, stop 0, off 0, nc 0, miss 0, pixel 181)

Both targets run in CI (``ci-signoff``, in the bench tree) and in the own
checks (``newton_four``, ``newton_four_bad``); the grid's bad input runs in
CI (``ci-flow``) and in the own checks as ``top_pdn_bad``.

Sign-off
--------

The first sign-off runs of the new tops were made in the bench tree of
commit cb51329 (89670a4 changes only the own checks' list and a bad input's
guard), from a build folder that was empty before the layouts were built:
``signoff run`` with ``-j 6`` on both levels at 115 MHz and at the 125 MHz
grade, in the bench tree. All four gave SIGNOFF PASS with release 1.7's
figures. The own checks that followed failed at the top's floorplan check
(both grades) on the feed points: the sign-off settings still named the
west VSS pin's old centre, 997.835 um. Commit d34f079 writes them again
from the grid's DEF (``scripts/power_sources.py``), 998.137 um, and the
runs below were made again from clean clones of it.

``make signoff SIGNOFF_JOBS=6`` and ``make GRADE=125 signoff
SIGNOFF_JOBS=6``, each in a clean clone of d34f079, side by side (08:46 to
09:24 UTC from the clone to both levels signed off), built every level from the committed
files to GDS:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - 115 MHz
     - 125 MHz grade
   * - GDS sha256, lane / top
     - ``0a654c43...`` (release 1.7's) / ``7116652f...``
     - ``cf083414...`` (release 1.7's) / ``3fd72326...``
   * - Lane sign-off
     - SIGNOFF PASS, 29 checks; +0.425 / +0.091 ns; 17.35 mW
     - SIGNOFF PASS, 29 checks; +0.302 / +0.047 ns; 18.84 mW
   * - Top sign-off
     - SIGNOFF PASS, 30 checks; +0.526 / +0.061 ns; 87.30 mW
     - SIGNOFF PASS, 30 checks; +0.341 / +0.081 ns; 94.02 mW
   * - Top static IR, worst core rail / VDDA
     - 0.249% (VSS) / 0.017%
     - 0.255% (VDD) / 0.017%
   * - Record check
     - passes against ``runs/signoff.csv`` as it stood for release 1.7
     - the same

The in-project runs built the same GDS files. Every figure of
``runs/signoff.csv`` is unchanged, so it was not recorded again. The
excerpts in ``signoff_rect_lane.txt``, ``signoff_gatun_rect.txt``,
``signoff_rect_lane_125.txt`` and ``signoff_gatun_rect_125.txt`` are from
the clean clones.

CI (``.ci/run``) passed from a clean clone of d34f079 with an empty HOME in
1,159 s, beside the two clean sign-off runs. It ran the four-multiplier
check on all 13 runs, its bad input and the grid's bad input.

Own checks
~~~~~~~~~~

``make signoff`` then ran the own checks in each clone, against
``signoff/pending`` (both ended OWN CHECKS OPEN, exit 0, 09:24 to 10:09
UTC):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - 115 MHz
     - 125 MHz grade
   * - Checks
     - 32: 31 pass, 1 open
     - 32: 28 pass, 4 open
   * - Open, each listed
     - ``own:rough_throughput`` (5.93 cycles a pixel)
     - ``own_125:rough_throughput``, ``own_125:lane_floorplan`` (1,327 um),
       ``own_125:top_floorplan`` and ``own_125:top_route`` (1,355 um); the
       top's floorplan check passes its feed points and fails only on that
       spare reach
   * - New checks
     - ``top_pdn_bad``, ``newton_four`` (13 runs), ``newton_four_bad``: pass
     - the same; the rough descent at four multipliers gives 4.61 cycles a
       pixel here too
   * - Flat timing, func / shift, setup / hold
     - +0.499 / +0.061 ns, +1.381 / +0.061 ns
     - +0.340 / +0.087 ns, +1.552 / +0.087 ns
   * - Stricter antenna deck, lane / top
     - pass (479 s / 1,136 s)
     - pass (479 s / 1,148 s)

Every other own check of release 1.7 passed in both clones.

Not run
-------

- The 1,480 um strip was not signed off again: built again in the project
  with the new grid stage, which draws no pair back there, its lane and top
  GDS are release 1.7's (``cdb90e98...``, ``b1c95095...``), and its
  sign-off settings did not change. Its own checks were not run again.
- ``signoff run --release``, ``make handoff`` and the timing views of the new
  tops.
- The kit's extra DRC rules (``decks.extra_rules = false``, as in every
  release) and density.
- No four-multiplier lane was synthesized, proved equal or laid out.
