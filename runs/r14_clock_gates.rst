R14: clock gates for power recovery
===================================

R13 showed that release 1.1 spent most of its power on flops clocked in
every cycle and on the part of the clock tree that fed them: in the lane
1,245 flops at 6.20 mW and 3.32 mW in the 227 buffers above the gates, in the
top's own logic 828 core-clock flops at 4.01 mW. We put the register groups
of the plan's power recovery section (Gatun-RECT design plan, Power, Power
recovery) behind clock gates at both levels, 20 new gates in the lane and 24
in the top, each through the ``clock_gate`` wrapper. The power goals were met
at the first attempt, so this record holds one attempt. Every figure is a
typical-corner estimate of the sign-off's power check unless marked.

Changes
-------

- RTL (commits 92bca3e and 29a748a): the gates and their enables, listed in
  the plan. An exact enable is high in every cycle in which a register of
  its group can change; a stage enable is the valid of the stage that reads
  the group. The point and pose pin registers, already behind gates that
  were open in 98.7% and 100% of cycles, now load only with a valid.
- Every new gate also opens while its reset is asserted. The first bench run
  failed in all twelve runs on the reorder buffer's ``head_one_hot``
  assertion at 274 ns: the core reset comes out of a synchronizer whose flop
  starts at 0 in the simulator, so there is no falling edge, and a closed
  gate left ``head_select`` at 0 instead of its reset value of 1. In silicon
  the asynchronous clear acts regardless.
- The lane's camera model first had one gate over a 64-bit compare of the
  ``cfg_*`` ports, which arrive at 70% of the period; that enable met by
  8 ps in the flow, so each register now has its own 16-bit compare (+0.420
  ns in the flow, +0.448 ns at sign-off).
- Top route (commit 1c2701f): the narrower strip and the new logic left one
  gcell at the SRAM corner of the north pair channel's spine end with three
  wires on its two Metal4 tracks (DR-2). Holding no Metal4 back anywhere
  cleared it but routed a lane's ``pose_data[32]`` 1,070 um up the corridor on
  Metal4, over the antenna limit (ratio 435 against 200) where the scripted
  repair could not mend it; half the hold-back gave the overflow again. The
  router now holds none of Metal4 back in the spine only, where no pin lies
  on Metal4, and a tenth elsewhere: 0 gcells over before and after repair,
  0 markers, no antenna net.

Cycle behaviour
---------------

Every locked bench run passes. The port traces of the top and of each lane
were compared cycle by cycle with those of release 1.1 over all twelve runs
(``make gatun_rect-port-trace``): all equal, from 2,973 port changes in the
ring run to 43,401 in the workload run. Its bad input, a lane result word
that also loads when taken, passes the testbench and fails the comparison.
The clock enable monitor (``make gatun_rect-clock-enables``) found no exact
group changing without its enable, on release 1.1's RTL or on the new one.

Results
-------

Before is the clean build of release 1.1 (5c876e0); after is the build of
eefadc0, whose layouts are those of 1c2701f. Breakdown tables come from
``make power-breakdown``, the rest from the sign-off runs.

.. list-table:: Lane
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - After
   * - power, whole workload run (goal 9.5 mW)
     - 11.95 mW
     - 4.12 mW
   * - power, busy span of the workload (880,551 to 952,285 ns)
     - 22.23 mW
     - 17.18 mW
   * - flops
     - 6.468 mW
     - 1.209 mW
   * - clock gates
     - 63, 0.119 mW
     - 83, 0.146 mW
   * - clock buffers above the gates
     - 227, 3.322 mW
     - 58, 1.164 mW
   * - clock buffers below the gates
     - 724, 0.429 mW
     - 879, 0.107 mW
   * - flops with no gate before them
     - 1,094, 5.463 mW
     - 130, 0.673 mW
   * - logic and data buffers
     - 1.605 mW
     - 1.490 mW
   * - ``u_newton`` / ``u_kernel`` / ``u_divider`` / ``u_pose_table``
     - 5.881 / 1.440 / 0.886 / 1.048 mW
     - 2.780 / 0.105 / 0.230 / 0.075 mW
   * - cells at synthesis; cell area at sign-off
     - 30,330; 625,937 um2
     - 30,249; 619,897 um2
   * - outline; utilization at placement
     - 2,023.68 x 760 um; 52.0%
     - 2,021.28 x 760 um; 52.0%
   * - setup, slow / hold, fast (sign-off)
     - +0.939 / +0.073 ns
     - +0.448 / +0.081 ns
   * - skew at port registers, func, slow (limit 0.5 ns)
     - 0.093 ns
     - 0.074 ns

.. list-table:: Top
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - After
   * - power with four lanes, whole workload run (goal 50.1 mW)
     - 61.64 mW
     - 26.64 mW
   * - the top's own cells, whole run (20% below 8.80 is 7.04 mW)
     - 8.80 mW
     - 5.11 mW
   * - the top's own cells, busy span
     - 11.85 mW
     - 8.63 mW
   * - flops
     - 4.619 mW
     - 1.628 mW
   * - core clock: buffers above the gates
     - 255, 3.349 mW
     - 252, 2.631 mW
   * - core clock: flops with no gate before them
     - 828, 4.011 mW
     - 202, 0.976 mW
   * - ``u_image_store`` / ``u_reorder`` / ``u_core_regs``
     - 3.613 / 2.232 / 0.476 mW
     - 1.959 / 0.558 / 0.023 mW
   * - PHY and line-cache SRAMs
     - 4.81 and 0.25 mW
     - 4.81 and 0.25 mW
   * - cells at synthesis; cell area at sign-off
     - 15,174; 550,689 um2
     - 14,673; 542,121 um2
   * - outline
     - 6,671.52 x 1,602.72 um
     - 6,666.72 x 1,602.72 um (4.16:1)
   * - setup, slow / hold, fast (sign-off)
     - +0.816 / +0.083 ns
     - +0.694 / +0.060 ns
   * - skew at port registers, func, slow (limit 0.5 ns)
     - 0.083 ns
     - 0.060 ns
   * - global route (DR-2)
     - 0 gcells over
     - 0 gcells over

The lane's worst setup path is now the camera model's gate enable from
``cfg_focal[6]`` (+0.448 ns); the pose pin gate from ``pose_valid`` has
+0.650 ns. In the top the worst path is unchanged in kind (a row-writer
register to a line-cache SRAM address, +0.694 ns), the grant gate has
+1.59 ns, the arbiter's request gates +4.06 ns and the reorder buffer's
landing gates +4.80 ns. The top's worst hold path is a ``gp_data`` input
(+0.060 ns).

What is left in the lane's tree above the gates is 58 buffers at 1.164 mW,
the trunk to 83 gates, 130 flops and the two SRAMs. In the top the core
clock's trunk still reaches the four lanes and eight SRAMs, and its 252
buffers take 2.63 mW, the largest single part of the top's own power now.

The tree builder took each gate as the root of its own subtree: the lane's
879 buffers below the gates take 0.107 mW in all, so they stop with their
gates. Logic and data buffers are now the lane's largest group (1.490 mW,
36%); power recovery on paths with slack (downsizing) was not tried, since
both goals are met without it, and the flow has no such stage.

The busy span is where the points are: the multipliers' gates are open in
nearly every cycle there, so the lane saves 23% in it against 66% over the
whole run, which the check prices and the goals are set on.

Sign-off
--------

``make signoff`` from a clean checkout of eefadc0 took 68 minutes beside
other runs: lane SIGNOFF PASS (29 checks with the record), top SIGNOFF OPEN
(29 passed, the mutant check open), OWN CHECKS PASS (all 25), and the same
GDS checksums as the main build. CI (``.ci/run`` with an empty HOME) on a
clean checkout of eefadc0 passed in 1,002 s. ``make handoff`` in that
checkout then gathered 30 files and a manifest. No ``signoff run --release``
and no release were made, since the top is open.

The lane's whole sign-off passed every check but the record, which then
held release 1.1's figures (now updated). The top's passed every check but
the record, the levels check (which read the lane's failing record) and the
mutant check: 25 of 30 caught against 26, control 17 of 20. The new
survivor, 19, inverts the reset term of the enable of the reorder buffer's
bank 3 gate, so that its valid bits are clocked in every cycle out of
reset: a power-saving enable whose extra loads nothing uses, which the
command's help says a proof replaces. The command stopped its proof at 20 s
of CPU (``prlimit --cpu=20`` in the proof's command line) at patience 10,
as R12 found for every mutant proof, and 19 stayed a survivor. Our own
unbounded proof (``make gatun_rect-reorder-proof``, with the clock gates'
latches kept) shows in 25 s that 19 changes no output of the reorder buffer,
and fails on a bad input that holds ``landed`` off in the same enable. The
other four survivors are release 1.1's (R12 numbers 25, 29, 32 and 33, now
27, 28, 31 and 33). The mutant check is listed in ``signoff/pending`` as a
fault of the command.

The lane's mutant check caught 28 of 30 and 19 of 20 (first written here as 18 of 20; corrected in R15 from the run's report). Its survivor 35 sets
the restart term of a context's line gate to 1, which changes the line
field of a point that ends at a strip restart in the cycle of its step
write-back; the interface document leaves every bit of such a result but
8, 11 and the pixel unspecified, so no test of the specification can catch
it.

Not checked
-----------

A probe with random start values in the simulator (``+verilator+rand+reset+2``
on the workload run, seeds 1 to 6) passed five seeds and failed seed 5 at
4 ns on the top's assertion that a lane is idle in reset, before any reset
had acted; the assertion is not guarded against the state before the first
reset. The same probe did not catch mutant 19. It is not a bench run.

Glitch power: the check's activity comes from a run without cell delays.
The power inside the busy span was measured with a copy of each level's
settings that adds only the activity window, outside the repository. The
reorder buffer's own proof starts from zeros, which it justifies by
checking that every register has an asynchronous reset asserted in the
first step; it models the gate's latch behaviourally and leaves out scan
shift. The tests/cases README is locked and does not describe the new proof
cases.
