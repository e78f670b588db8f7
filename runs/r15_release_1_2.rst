R15: release 1.2, the clock-gated design with its power over the busy span
==========================================================================

Release 1.2 is the clock-gated design of R14 with four corrections: the power
check now prices the workload's busy span at both levels, the power goals are
restated on that span, the top's reset checks judge only once a reset has
acted, and the top's pending mutant row quotes the command's help. The
layouts are those of R14: no design file that synthesis or layout reads
changed, and the GDS checksums are R14's. Every power figure is a
typical-corner estimate of the sign-off's power check.

Power over the busy span
------------------------

The power check priced the whole workload run, 109,530 cycles, of which the
points occupy 8,250. Both levels' settings now give the power check the
window that the workload run prints itself, from the first point accepted to
the last result (``FIGURE workload_from_ns`` and ``workload_to_ns``,
880,551 to 952,285 ns)::

    [power]
    from_ns = "workload_from_ns"
    to_ns = "workload_to_ns"

The window follows the bench if its timing ever moves, so the settings carry
no number of their own. The sign-off's power check on the committed settings
then gave the lane's busy-span figure of R14 again, 17.175 mW (P1 of the
integration notes, which R14 had made from copies of the settings outside
the repository), and 85.956 mW for the top with four lanes, each counted at
that figure; the top's own cells take 8.63 mW of it, as in P1. R14's copy of
the top's settings had counted each lane at its whole-run figure, so it gave
no total for the top over the span.

The whole-run figures stay as rows of their own. ``make power-whole-run``
runs the same check on copies of the settings without the two window lines
(the top's copy counts each lane at the lane's whole-run figure through
``macro_mw``) and breaks both down: 4.119 mW for the lane and 26.642 mW for
the top, R14's figures to the last digit.

Which units work in the busy span
---------------------------------

The breakdown (``make power-breakdown``) now counts, for each module
instance and for each unit of the image store, the flops whose output
changes at least once in the activity's span. Over the busy span:

.. list-table:: Top units over the busy span and over the whole run (flops that toggle / flops; mW)
   :header-rows: 1
   :widths: 34 17 16 17 16

   * - Unit
     - Busy span, flops
     - Busy span, mW
     - Whole run, flops
     - Whole run, mW
   * - camera capture ``u_capture``
     - 18 / 20
     - 0.055
     - 20 / 20
     - 0.055
   * - pixel packer ``u_packer``
     - 51 / 52
     - 0.103
     - 52 / 52
     - 0.102
   * - camera FIFO ``u_fifo``
     - 619 / 635
     - 0.327
     - 621 / 635
     - 0.309
   * - row writer ``u_writer``
     - 171 / 238
     - 0.400
     - 186 / 238
     - 0.389
   * - line cache ``u_cache``, its SRAMs included
     - 678 / 680
     - 5.778
     - 678 / 680
     - 0.684
   * - fetch arbiter ``u_arbiter``
     - 105 / 169
     - 0.294
     - 108 / 169
     - 0.137
   * - fetch aligner ``u_aligner``
     - 132 / 136
     - 0.675
     - 132 / 136
     - 0.094
   * - capture clear ``u_clear``
     - 0 / 13
     - 0.038
     - 13 / 13
     - 0.038
   * - point dealer ``u_dealer``
     - 365 / 480
     - 0.671
     - 365 / 480
     - 0.235
   * - reorder buffer ``u_reorder``
     - 1,200 / 2,266
     - 1.058
     - 1,205 / 2,266
     - 0.558
   * - pose broadcast ``u_pose``
     - 0 / 285
     - 0.338
     - 151 / 285
     - 0.338
   * - register ring ``u_ring``
     - 32 / 127
     - 0.187
     - 91 / 127
     - 0.186
   * - ring-core bridge ``u_bridge``
     - 0 / 66
     - 0.176
     - 19 / 66
     - 0.176
   * - core registers ``u_core_regs``
     - 0 / 80
     - 0.024
     - 0 / 80
     - 0.023

The camera capture, packer, FIFO and row writer work in the busy span: the
camera keeps sending lines while the points are answered, and their power
there equals their whole-run power within 0.02 mW. No separate row is needed
for them, and the busy-span figure is the operating estimate. Idle in the
busy span are the pose broadcast (the workload's ten pose words are all
taken before the first point), the ring-core bridge and the core registers
(register accesses happen before it too) and the capture clear (restarts
only). Over the whole run, where they do work, each draws the same power to
within 0.001 mW, because their loads are a few dozen cycles in 109,530; so
adding them as rows of their own would change the operating estimate by
less than its last digit. A pose stream during the points, as in flight, is
not in the workload, and its cost is not measured.

Goals on the busy span
----------------------

Derived as before: the lane at most 20% below release 1.1's 22.23 mW over
the same span, 17.78 mW; the top four lanes at 17.78 mW (71.12), the top's
own cells 20% below release 1.1's 11.85 mW (9.48), and the PHY and the
line-cache SRAMs as release 1.1 measured them in the same span (4.807 and
3.818 mW), 89.225 mW, written as 89.2. Both stand as ``[[goal]]`` on
``power_mw`` in the levels' settings.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Release 1.2
     - Goal
   * - lane, busy span
     - 22.23 mW
     - 17.18 mW
     - 17.78 mW
   * - top with four lanes, busy span
     - 109.4 mW
     - 85.96 mW
     - 89.2 mW
   * - the top's own cells, busy span
     - 11.85 mW
     - 8.63 mW
     -
   * - lane, whole run
     - 11.95 mW
     - 4.12 mW
     -
   * - top with four lanes, whole run
     - 61.64 mW
     - 26.64 mW
     -

Release 1.1's top over the busy span, 109.4 mW, is the sum of R14's parts:
four lanes at 22.23 (88.92), its own cells at 11.85 and the PHY and SRAMs
at 8.63 mW; it was not run as one figure. The lane's margin to its goal is
0.60 mW (3.4%), the top's 3.24 mW (3.6%).

Reset checks before the first reset
-----------------------------------

The top's checks that a lane is held with the core
(``lane_reset_with_core``) and idle in reset (``lane_idle_in_reset``) now
judge only from the clock edge after one at which ``rst_n`` was low. A flag
says so; an initial block sets it after waiting for that edge
(``@(posedge clk iff !rst_n)``), and the two checks take it into their
antecedents. Synthesis leaves initial blocks with timing controls out, so
nothing reads the flag there: the top's synthesized netlist came out byte
for byte the same as before. Two other forms were tried first and dropped:

- The flag under ``ifndef SYNTHESIS``. The random-start probe passed, but
  the sign-off's design check failed it as a place where one tool reads
  other code than another (``rtl/tool_switches``), in the first clean run of
  this release, which was stopped there.
- The antecedent ``!rst_n ##[1:$] !lane_rst_n[lane]``, with no flag. The
  probe's build took it, but the simulator that the sign-off runs refused
  the cycle-delay range (``Unsupported: ## range cycle delay range
  expression``).
- The flag written in an assertion's pass action: synthesis refused an
  assertion whose action writes a variable.

The random-start probe (``make gatun_rect-random-start``) builds the top's
bench on the RTL once with every register and memory starting from random
values (``--x-initial unique``, ``+verilator+rand+reset+2``) and runs the
workload for seeds 1 to 6. It is a probe and not a bench run: the
specification's runs start from X.

- On the RTL of R14, this build failed seed 2 at 4.348 ns, the first clock
  edge, on ``lane_idle_in_reset`` of lane 0, and passed the other five.
  (R14's probe, built another way, had failed seed 5.)
- A first guard set the flag at the falling edge of ``rst_n`` as well. It
  failed seed 2 the same way: where the core synchronizer's flop starts at
  0, its output never falls, and the lane reset stage and the dealer are
  reset only at the first clock edge, whose start values the check then
  sampled.
- With the guard from the clock edge alone: seeds 1 to 6 pass.

The two checks still fail where they must, on copies of the RTL run with
seed 1: a lane reset stage that loads 1 fails ``lane_reset_with_core`` at
265 ns, and a dealer that offers points while in reset fails
``lane_idle_in_reset`` at 13 ns. ``make random-start-bad-input`` takes the
guard off a copy of the RTL and must see seed 2 fail; it does. The probe
and its bad input stand among the own checks, now 27.

The pending mutant row
----------------------

The row in ``signoff/pending`` quotes the two passages of the command's
help that bear on it. From its mutants part: "One still undecided after
about a minute is a survivor." and "On a large design this analysis may not
finish, and the mutant then stays a survivor." From its general part: "For a
large design, patience = N (top level) multiplies every tool's time-out."
Against these, the command lines in the check's proofs folder showed: each
survivor's proof under ``prlimit --cpu=20`` at patience 3 (release 1.0's
check, R12) and at patience 10 (release 1.1's, R14's and this release's
check), and the ``pdr`` step before it under ``--cpu=51`` at patience 3 and
10 (release 1.0 and 1.1) and ``--cpu=50`` at patience 10 (R14 and this
release). Nothing more is claimed of them.

The kit's extra DRC rules on the gated GDS
------------------------------------------

As in R11, outside CI, with the main deck's front-end, back-end, off-grid
and angle tables left to the sign-off and the thread count pinned at four::

    python3 .../run_drc.py --path=GDS --topcell=TOP --run_dir=run
        --run_mode=deep --mp=1 --density_thr=4
        --no_feol --no_beol --no_offgrid --no_angle [--no_density at the top]

Lane (sha256 ``6ffc6bbc...``), 19:30 to 20:18 UTC, 48 minutes:

- Extra rules: no marker in the maximum rule set, standard cells and the
  pose SRAMs inside included
  (``Number of DRC errors for maximum rule set: 0``).
- Pin and forbidden-layer tables: no marker.
- Density: the whole-die minimum rules fire for want of fill, as in R11:
  Activ 34.40% (AFil.g, 35%), Metal1 26.72%, Metal2 to Metal5 10.62 to
  14.38% (M1.j to M5.j, 35%), TopMetal1 10.61% (TM1.c, 25%), TopMetal2 0%
  (TM2.c; TopMetal2 is the top's). GatPoly 24.33% passes.

Top (sha256 ``7f5630c2...``), from 19:30 UTC, density left out since it has
no new layer use against R11's run. It ended at 22:36 UTC after 3 h 6 min
(10,936 s for the deck, 6.6 GB of memory), beside the release runs:

- Extra rules: no marker in any of the 292 rules of the maximum rule set,
  in the top's own wiring, the lanes, the SRAMs and the standard cells
  (``Number of DRC errors for maximum rule set: 0``, and the script's
  ``KLayout DRC Check Passed``).
- Pin and forbidden-layer tables: no marker (in 3 minutes).
- The PHY is an empty black box in the GDS, so its inside was not checked;
  no fill was added, so density after fill is not checked.

Release
-------

``make signoff`` from a clean checkout of 0623247 took 67 minutes
(21:27 to 22:34 UTC) beside the extra DRC runs and CI. It rebuilt both
levels to the GDS of R14 (lane ``6ffc6bbc...``, top ``7f5630c2...``, the
main build's checksums) and gave:

- lane (L5): SIGNOFF PASS, 29 checks with the record; power 17.175 mW
  against its goal of 17.78;
- top (T5): SIGNOFF OPEN, 29 checks passed and the mutant check open as
  listed in ``signoff/pending``: 25 of 30 caught, control 17 of 20, the
  survivors of R14 (19, 27, 28, 31, 33; control 94, 97, 106); power
  85.956 mW against 89.2; levels PASS on L5's report;
- OWN CHECKS PASS, all 27, the random-start probe and its bad input among
  them.

The lane's mutant check caught 28 of 30 and 19 of 20 (survivors 16, 35 and
107), as in R14, which had written 18 of 20 for the same run figures.

``signoff run --release`` at both levels in the same checkout, with each
its own ``--out``: lane SIGNOFF PASS; top SIGNOFF FAIL, with the mutant
check its only failed check (25 of 30), since a release allows nothing
open. ``make handoff`` then gathered 30 files and a manifest. The mutant
proofs' command lines in both top runs held ``prlimit --cpu=20`` (60
proofs) and ``--cpu=50`` (28 ``pdr`` steps), at patience 10.

CI (``.ci/run`` with an empty HOME) on a clean checkout of 0623247 passed
in 1,104 s beside the sign-off runs.

Release 1.2 is 0623247, tagged ``v1.2``: the lane signed off, the top
open on the mutant check alone, a listed fault of the command. Release 1.1
stays the last one signed off at both levels.

Not checked
-----------

- The random-start probe ran the workload alone; the other eleven bench
  runs were not tried from random start values.
- No pose stream during the points is in the workload, so its power is not
  in the busy-span figure.
- The command's closing notes now ask that a partition's timing view be
  written for each corner in a run of its own. The lane's views already
  are: each views run loads only its own corner's libraries (``VIEW``). In
  L5's views the clock-to-output of ``res_valid`` (rise, first load) is
  1.82 ns slow, 1.18 ns typical and 0.80 ns fast, so the fast view does not
  carry the slow delays. No other arc was compared.
