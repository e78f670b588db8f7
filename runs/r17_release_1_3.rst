R17: release 1.3, two speed grades
==================================

Release 1.3 is commit c2b5dfb. It holds the 115 MHz design of release 1.2
and the 125 MHz grade of R16, from one RTL, which is release 1.2's. We ran
``make signoff`` and ``make GRADE=125 signoff`` side by side, each in a
clean clone of c2b5dfb with an empty build folder and seven jobs for the
sign-off command, then ``signoff run --release`` on each level of each
grade in the same clones, ``make GRADE=125 handoff``, and CI on a third
clean clone while the two ran. The clones stand alone, so the
lock check is not applicable there; in the working repository it passes
for all four configurations.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Run
     - 115 MHz
     - 125 MHz
   * - lane, ``make signoff``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - top, ``make signoff``
     - SIGNOFF OPEN, 29 passed, the mutant check open (25 of 30)
     - SIGNOFF OPEN, 29 passed, the mutant check open (25 of 30)
   * - own checks
     - OWN CHECKS PASS, all 27
     - OWN CHECKS PASS, all 27
   * - lane, ``--release``
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - top, ``--release``
     - SIGNOFF FAIL on the mutant check alone
     - SIGNOFF FAIL on the mutant check alone
   * - whole ``make signoff``
     - 4,746 s (79 min)
     - 4,683 s (78 min)

The 115 MHz verdicts equal release 1.2's (R15), and its GDS checksums too:
lane 6ffc6bbc..., top 7f5630c2.... The 125 MHz grade's GDS (lane
ff2efaa3..., top 968056c8...) equal those of the working build of R16.

The top's mutant check
----------------------

We tried the pending ``tool:`` row again with the command's
version 1.6d. At both grades the check drew the same 30 mutants and left
the same survivors: 19, 27, 28, 31 and 33, and in control logic 94, 97 and
106 (17 of 20). The proof of survivor 19 again ran under ``prlimit
--cpu=20`` and the pdr step before it under ``--cpu=50``, at patience 10,
by the command lines in each run's proofs folder. So the row stays, and the
grade has a row of its own with the same text.

Figures
-------

The 115 MHz figures are those of R15 to the last digit: lane setup +0.448
/ hold +0.081 ns, top +0.694 / +0.060 ns, power 17.175 and 85.956 mW. The
grade's figures are in the README's second target table and in the
integration notes (125 MHz grade); the main ones:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Lane
     - Top
   * - Setup / hold, sign-off
     - +0.400 / +0.069 ns
     - +0.353 / +0.106 ns
   * - Flat timing, func setup / hold
     - (with the top)
     - +0.352 / +0.018 ns
   * - Power, busy span, typical corner
     - 18.695 mW
     - 93.198 mW
   * - Static IR, VDD / VSS
     - 0.030% / 0.028%
     - 0.337% / 0.249%
   * - Outline
     - 2,029.44 x 760 um
     - 6,683.04 x 1,602.72 um
   * - Mutants, all / control
     - 28 of 30 / 19 of 20
     - 25 of 30 / 17 of 20

``make GRADE=125 power-breakdown`` on G-L's tables splits the lane's
18.695 mW into flops 7.876 mW, clock network buffers 2.835 mW, clock gates
0.207 mW, combinational cells and data-path buffers 7.590 mW and the pose
SRAMs 0.187 mW, with the Newton engine at 14.990 mW (80.2%). The shares
are those of 115 MHz within a point (flops 42.1% against 42.2%, clock
network 15.2% against 14.9%, combinational 40.6% against 40.7%, Newton
engine 80.2% against 79.4%, by the same target on the 115 MHz clone).

The kit's extra DRC rules ran on the grade's lane GDS (sha256
``ff2efaa3...``) as in R15, outside CI, with the thread count pinned at
four (``run_drc.py ... --run_mode=deep --mp=1 --density_thr=4 --no_feol
--no_beol --no_offgrid --no_angle``), in 42 minutes: no marker in the
maximum rule set (``Number of DRC errors for maximum rule set: 0``). Only
the whole-die density minimums fire, for want of fill, as at 115 MHz:
Activ 34.38% (AFil.g, 35%), Metal1 26.71%, Metal2 to Metal5 10.73 to
14.15% (M1.j to M5.j), TopMetal1 10.72% (TM1.c), TopMetal2 0% (TM2.c, the
top's layer).

Hand-off and CI
---------------

``make GRADE=125 handoff`` gathered 30 files and a manifest into ``build/handoff_125``,
with the lane's budget table in ns of the 8.0 ns period. CI (``.ci/run``
with an empty HOME) on a clean clone of c2b5dfb passed in 1,269 s, with the
two ``make signoff`` runs beside it on the machine.

Not run
-------

- The kit's extra DRC rules were not run on the grade's top GDS, which
  takes about three hours (R15 ran them on the 115 MHz top).
- ``make power-whole-run`` was not run for the grade.
