# Gatun-RECT

Gatun-RECT is the pushbroom descent-image rectifier of a lander navigation
processor, built in IHP SG13G2 for 115 MHz. For each ground point that the
map-matching correlator sends, it finds by Newton iteration the camera line
in which the point was seen, projects the point across track, reads the
4 x 4 raw neighborhood from a rolling 16-line cache of the camera's image,
and returns the pixel resampled by cubic convolution, in the order in which
the points came. Four copies of the hardened lane `rect_lane` (two 256x64
SRAMs each) do the iteration, projection and kernel. The top `gatun_rect`
holds the camera capture, the line cache (eight 512x64 SRAMs), the fetch
arbiter, the reorder buffer and the register ring, and places the camera
PHY, a black box whose views we wrote, at its west edge.

![Top after routing](runs/gatun_rect_layout.png)

The routed top of commit 1c2701f (run record R14), 6,666.72 x 1,602.72 um:
the four lanes (framed, each with its two pose SRAMs along its outer edge),
the eight line-cache SRAMs (framed) in two columns of facing pairs around
the spine, and the PHY (grey) at the west edge. Metal2 is drawn alone, so
the density of its wiring shows where the cells stand; the power grid is
left out. The lane alone is in `runs/rect_lane_layout.png`, and the top's
global-route congestion map in `runs/gatun_rect_congestion.png`, both of
the same layouts.

## Status

Release 1.3 (commit c2b5dfb) holds two speed grades of one RTL. The 115 MHz
design is the specification's and the default of every `make` target; its
layouts and verdicts are release 1.2's (the same GDS checksums). The 125 MHz
grade (`make GRADE=125`, run record R16) runs `clk` at 8.0 ns with every
other target unchanged, and closes at both levels. At both grades the lane
passes its whole sign-off, and the top passes every check but the mutant
check, which catches 25 of 30 against 26: its survivor 19 is a power-saving
gate enable that our own proof shows changes no output, and the command's
proof of it runs under a 20 s CPU limit at patience 10 (`signoff/pending`,
`tool:`, which quotes the command's help). Release 1.1 (commit 5c876e0) is
the last release signed off at both levels. The sign-off prices power over
the workload's busy span, where the points are: 17.18 mW a lane and 85.96
mW for the strip with four lanes at 115 MHz, 18.70 and 93.20 mW at 125 MHz,
at the typical corner, for the same energy per workload.

| Release | Commit | Lane | Top | Open |
|---|---|---|---|---|
| 1.0 | d38aac9, layouts built from 74c42fc, the same from a clean checkout of 9affc5b | SIGNOFF PASS | SIGNOFF OPEN; `--release` SIGNOFF FAIL | the top's mutant check, 25 of 30 against 26 |
| 1.1 | 5c876e0, from a clean checkout | SIGNOFF PASS; `--release` SIGNOFF PASS | SIGNOFF PASS; `--release` SIGNOFF PASS | nothing in `signoff/pending` |
| 1.2 | 0623247, from a clean checkout (R15) | SIGNOFF PASS; `--release` SIGNOFF PASS | SIGNOFF OPEN; `--release` SIGNOFF FAIL on the mutant check alone, since a release allows nothing open | the top's mutant check, 25 of 30 against 26, a fault of the command (`tool:`) |
| 1.3, 115 MHz | c2b5dfb, from a clean checkout (R17) | SIGNOFF PASS; `--release` SIGNOFF PASS | SIGNOFF OPEN; `--release` SIGNOFF FAIL on the mutant check alone | as release 1.2 |
| 1.3, 125 MHz | c2b5dfb, from a clean checkout (R17) | SIGNOFF PASS; `--release` SIGNOFF PASS | SIGNOFF OPEN; `--release` SIGNOFF FAIL on the mutant check alone | the top's mutant check, the same 25 of 30 and survivors (`tool:`) |

A clone carries no tags, so the table names each release by its commit;
the tags `v1.0` to `v1.3` mark the same commits in the repository where they
were made. Commits after c2b5dfb change only documents and the wording of
the rows in `signoff/pending`. The first target table gives the 115 MHz
figures, each with its commit and run; its layouts are those of R14 (same
GDS checksums), which release 1.3's clean build gave again. The second
gives the 125 MHz grade's.

| Target | Limit or goal | Measured | Commit, run | State |
|---|---|---|---|---|
| Lane sign-off, whole | SIGNOFF PASS | SIGNOFF PASS, 29 checks | c2b5dfb, R17; 0623247, R15 (L5) | closed |
| Top sign-off, whole | SIGNOFF PASS | SIGNOFF OPEN: every check passes but the mutant check (pending, `tool:`) | c2b5dfb, R17; 0623247, R15 (T5) | open |
| `make signoff` from a clean checkout | lane SIGNOFF PASS, top SIGNOFF PASS, own checks pass | lane SIGNOFF PASS (29 checks with the record); top SIGNOFF OPEN (29 passed, the mutant check open); OWN CHECKS PASS (all 27); GDS checksums equal to release 1.2's | c2b5dfb, R17 (79 min) | open (top mutant check) |
| `signoff run --release` | SIGNOFF PASS at both levels | lane SIGNOFF PASS; top SIGNOFF FAIL on the mutant check alone (25 of 30) | c2b5dfb, R17 | open (top mutant check, `tool:`) |
| CI (`.ci/run`, empty HOME) from a clean checkout | passes | passes in 21.2 min beside both grades' `make signoff`, the top's mutant check open at 25 of 30 among its checks | c2b5dfb, R17 | closed |
| Hand-off (`make handoff`) from a clean checkout | both levels' views | 30 files and a manifest, after `make signoff` | 0623247, R15 (the same GDS at c2b5dfb) | closed |
| Lane power, busy span of the workload, typical corner | <= 17.78 mW (goal) | 17.18 mW (22.23 at release 1.1) | 0623247, R15 (L5) | closed |
| Top power with four lanes, busy span, typical corner | <= 89.2 mW (goal) | 85.96 mW (109.4 at release 1.1, by parts); the top's own cells 8.63 mW (11.85) | 0623247, R15 (T5) | closed |
| Power over the whole workload run, typical corner | none (row of its own) | lane 4.12 mW (11.95 at release 1.1), top 26.64 mW (61.64) | 0623247, R15 (W1) | reported |
| Cycle behaviour after the clock gates | every port as release 1.1 | port traces of the top and each lane equal in all twelve bench runs | 0623247, R15 (own checks) | closed |
| Lane setup / hold, sign-off, slow / fast | >= 0 | +0.448 / +0.081 ns | 0623247, R15 (L5) | closed |
| Top setup / hold, sign-off, slow / fast | >= 0 | +0.694 / +0.060 ns | 0623247, R15 (T5) | closed |
| Clocks | `clk` 115 MHz, `cam_clk` 25 MHz, `ring_clk` 20 MHz, asynchronous | all three timed in `func` and `shift` at slow and fast, 5% OCV | 0623247, R15 | closed |
| Skew at port registers | <= 0.5 ns (func) | lane 0.074 ns, top 0.060 ns, slow | 0623247, R15 | closed |
| Flat timing, both levels, extracted | >= 0 | func +0.694 / +0.081 ns, shift +1.400 / +0.081 ns; across the lane boundary +1.319 / +0.187 ns | 0623247, own check in R15's `make signoff` (same as eefadc0's) | closed |
| Lane port budgets | each side inside its share | lane side +0.259 ns and top side +0.532 ns at worst, func setup (shares in the integration notes) | 0623247, own check in R15's `make signoff` | closed |
| South edge: `gp_*` in 3.9 ns, `pix_*` out 4.35 ns | met | in the top's sign-off port budgets | 0623247, R15 | closed |
| North edge: `pose_*` in 3.5 ns, ring 40% | met | in the top's sign-off port budgets | 0623247, R15 | closed |
| Outline | 4:1 to 5:1; strip <= 10,714,200 um2 (goal) | 6,666.72 x 1,602.72 um, 4.16:1, 10,684,885 um2 | 0623247, R15 | closed |
| Lane outline and utilization | <= 1,543,200 um2 (goal); 52% at placement | 2,021.28 x 760 um, 1,536,173 um2; 52.0% | 0623247, R15 | closed |
| Channels between partitions | <= 40 um | 40 um between the lanes of a pair | 0623247 | closed |
| Top global route (DR-2) | no gcell over capacity | 0 before and after repair; detailed route clean | 1c2701f, R14 (own check again in R15) | closed, thin |
| Static IR at the busy span's power, VDD / VSS | lane 1%, top 2%, sum 3% | VDD 0.049% + 0.219%, VSS 0.032% + 0.246% | 0623247, R15 (L5, T5) | closed |
| Static IR, VDDA | top straps 0.5%, all 2% | 0.070% in the straps, 1.570% with the PHY's own | eefadc0 (V2), the same GDS | closed |
| Fetch round trip | <= 8 cycles | 6 at every lane | 0623247, own check | closed |
| Throughput, workload | <= 5 cycles per pixel | 4.40 | 0623247, R15 | closed |
| Cells | lane about 17,000; top 15,000 | lane 30,249 (`NEWTON_MULTS` = 3; plan, Lane area); top's own logic 14,673 | 0623247, R15 | closed, lane 1.8 times the first estimate |
| Coverage | 90% lines and branches | lane 97.1% / 95.4%; top 98.4% / 97.1% | 0623247, R15 | closed |
| Mutants, lane | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | 0623247, R15 (L5) | closed |
| Mutants, top | 26 of 30, 14 of 20 control | 25 of 30, 17 of 20; survivor 19 proved equal by our own proof | 0623247, R15 (T5) | open, `tool:` |
| Scan shift, every chain | one shift per flop | the lane's 2 chains alone; the top's 12 with the lanes in place | 0623247, own check | closed |
| Control outputs after reset | never unknown | known after all 5 resets | 0623247, own check | closed |
| Random-start probe (not a bench run) | workload passes from random start values | seeds 1 to 6 pass; seed 2 fails without the reset checks' guard | 0623247, R15 | closed |
| Kit's extra DRC rules and density (outside CI) | no marker but density | lane: no marker in the maximum rule set, density short for want of fill; top: no marker in the maximum rule set (292 rules), lanes and SRAMs included, the PHY an empty black box | 6ffc6bbc..., 7f5630c2... (GDS of 0623247), R15 | closed |
| RTL freeze | declared | 639fb8e; the lanes' reset stages (1a08053) and the clock gates (92bca3e, 29a748a), each after review; the reset checks' guard (0623247) is verification code | R08, R14, R15 | closed |

The 125 MHz grade, release 1.3 (c2b5dfb). G-L and G-T are `make GRADE=125
signoff` from a clean checkout (R17), whose own checks ran on the grade's
build; the lane budgets and flat timing come from its own check G-F.

| Target, 125 MHz grade | Limit or goal | Measured | Commit, run | State |
|---|---|---|---|---|
| `clk` period, both levels | <= 8.0 ns (goal of each grade configuration) | 8.0 ns, goals PASS at both levels | c2b5dfb, R17 (G-L, G-T) | closed |
| Lane sign-off, whole | SIGNOFF PASS | SIGNOFF PASS, 29 checks | c2b5dfb, R17 (G-L) | closed |
| Top sign-off, whole | SIGNOFF PASS but the listed mutant row | SIGNOFF OPEN: every check passes but the mutant check (pending, `tool:`) | c2b5dfb, R17 (G-T) | open |
| `make GRADE=125 signoff` from a clean checkout | as at 115 MHz | lane SIGNOFF PASS, top SIGNOFF OPEN (mutant check), OWN CHECKS PASS (all 27) | c2b5dfb, R17 | open (top mutant check) |
| `signoff run --release` | SIGNOFF PASS at both levels | lane SIGNOFF PASS; top SIGNOFF FAIL on the mutant check alone | c2b5dfb, R17 | open (top mutant check, `tool:`) |
| Hand-off (`make GRADE=125 handoff`) | both levels' views | 30 files and a manifest | c2b5dfb, R17 | closed |
| Lane setup / hold, sign-off, slow / fast | >= 0 | +0.400 / +0.069 ns | c2b5dfb, R17 (G-L) | closed |
| Top setup / hold, sign-off, slow / fast | >= 0 | +0.353 / +0.106 ns | c2b5dfb, R17 (G-T) | closed |
| Flat timing, both levels, extracted | >= 0 | func +0.352 / +0.018 ns, shift +1.461 / +0.016 ns; across the lane boundary +0.934 / +0.217 ns | c2b5dfb, R17 (G-F) | closed, hold thin at `pix_valid` |
| Lane port budgets, set again at 8.0 ns | each side inside its share | lane side +0.225 ns, top side +0.479 ns at worst, func setup (shares in the integration notes) | c2b5dfb, R17 (G-F) | closed |
| Edges: `gp_*` in 3.9 ns, `pix_*` out 4.35 ns, `pose_*` in 3.5 ns, ring 40% | met | in the top's sign-off port budgets | c2b5dfb, R17 (G-T) | closed |
| Skew at port registers | <= 0.5 ns (func) | lane 0.108 ns, top 0.162 ns, slow | c2b5dfb, R17 | closed |
| Outline | strip <= 10,714,200 um2, 4:1 to 5:1 (goal) | 6,683.04 x 1,602.72 um, 4.17:1, 10,711,042 um2 | c2b5dfb, R17 (G-T) | closed |
| Lane outline and utilization | <= 1,543,200 um2 (goal); 52% at placement | 2,029.44 x 760 um, 1,542,374 um2 (826 um2 inside); 52.1% | c2b5dfb, R17 (G-L) | closed, thin |
| Channels between partitions | <= 40 um | 40 um | c2b5dfb | closed |
| Top global route | no gcell over capacity | 0 before and after repair; detailed route clean | c2b5dfb, own check in R17 | closed |
| Static IR at the busy span's power, VDD / VSS | lane 1%, top 2%, sum 3% | VDD 0.030% + 0.337%, VSS 0.028% + 0.249% | c2b5dfb, R17 (G-L, G-T) | closed |
| Static IR, VDDA | top straps 0.5%, all 2% | 0.070% in the straps, 1.570% with the PHY's own | c2b5dfb, own check in R17 | closed |
| Fetch round trip | <= 8 cycles | 6 at every lane | c2b5dfb, own check in R17 | closed |
| Throughput, workload | <= 5 cycles per pixel | 4.40 | c2b5dfb, R17 | closed |
| Scan shift, every chain | one shift per flop | the lane's 2 chains alone; the top's 12 with the lanes in place | c2b5dfb, own check in R17 | closed |
| Control outputs after reset | never unknown | known after all 5 resets, with `clk` at 8.695 ns (locked bench) on the same RTL | c2b5dfb, own check in R17 | closed |
| Coverage | 90% lines and branches | lane 97.4% / 95.0%; top 98.5% / 97.0% | c2b5dfb, R17 | closed |
| Mutants, lane / top | 26 of 30, 14 of 20 control | lane 28 of 30, 19 of 20; top 25 of 30, 17 of 20, the survivors of 115 MHz | c2b5dfb, R17 | open at the top, `tool:` |
| DRC, LVS, antennas | clean | sign-off's DRC, LVS and antenna checks pass at both levels; the stricter antenna deck passes on both GDS; the kit's extra rules: no marker on the lane (the top's not run) | c2b5dfb, R17 | closed |
| Power, busy span, typical corner | no goal at the grade | lane 18.70 mW (17.18 at 115 MHz), top with four lanes 93.20 mW (85.96) | c2b5dfb, R17 (G-L, G-T) | reported |
| Cells | lane about 17,000; top 15,000 | lane 30,519; top's own logic 14,695 | c2b5dfb, R17 | closed, as at 115 MHz |

### Weaknesses and checks not run

- The top's mutant check is one short: survivor 19's proof ran under the
  command's 20 s CPU limit at patience 10, although its help says that
  patience multiplies every tool's time-out; the pending row quotes both
  passages of the help. Our own proof of survivor 19 stands in (make
  gatun_rect-reorder-proof). At release 1.1 the count already rested on one
  proof that took 40 s of a 51 s limit (R12). So release 1.2 is not signed
  off at the top. The 125 MHz grade's top has the same draw, survivors and
  limits, and its own pending row.
- The power goals stand on the busy span with 3.4% (lane) and 3.6% (top) of
  margin. A pose stream during the points is not in the workload, so its
  cost is not in the figure; the pose broadcast, the ring-core bridge and
  the core registers are idle in the busy span (R15).
- The lane's setup margin is +0.448 ns; its worst path is the camera
  model's gate enable from the `cfg_*` ports, which arrive at 70% of the
  period.
- Every gate of the power recovery opens during reset, for the simulator's
  sake: a reset that is low from the start gives no edge there (R14).
- DR-2's margin is thin: after the clock gates one gcell at an SRAM corner
  of the spine was one track over, and Metal4 is now held back everywhere
  but in the spine (R14).
- The top's two reset checks in the RTL judge only from the clock edge after
  one with `rst_n` low, by a flag that only simulation sets; before that no
  check of the RTL judges a lane's reset.
- The random-start probe runs the workload alone, six seeds; the other
  bench runs were not tried from random start values.
- The restart bench case is tuned to land its restart in a fetch request's
  cycle (20 PHY cycles); the restart window check guards it.
- Scan chain 8's `scan_in` must change while `clk` is low (the integration
  notes); the pose SRAMs' `DOUT[63]` is unused.
- The tests/cases README is locked and does not describe the proof cases
  added since (reorder_gate_proof).
- At the 125 MHz grade the lane's outline is 826 um2 inside its goal, and
  flat hold is +0.018 ns at `pix_valid`, where flat timing counts the
  output's hold from the mean clock arrival over every register, the
  lanes' included (the top's own sign-off gives +0.106 ns).
- The grade's design descriptions run the restart case with a gap of 22
  PHY cycles, which lands the restart in lane 1's request cycle at 8.0 ns;
  its own 20 cycles land it in none there, and the design check allows no
  thirteenth run for the other lanes (R16).
- The four-state reset check and the long-pause bench are locked with
  `clk` at 8.695 ns and run so at both grades, on the same RTL.
- The grade's top flow bounds the scan enable's paths into the capture
  domain by the shift period; sign-off times them in shift alone, where
  the capture flops run on `clk` (R16).

## Documents

- `doc/plan.rst`: the design plan, with its floorplan, clocking, sizes and
  margins.
- `doc/interface.rst`: ports, registers, the result arithmetic bit for bit,
  and the outcome wherever requests meet.
- `doc/integration.rst`: what the chip integrator needs.
- `doc/design_review.rst`: faults found in the plan, their fixes and the
  tests that cover them.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: the tools the flow runs, their versions and which step
  each one runs.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's own tests, regenerates the PHY views and
compares them with the committed ones, runs the sign-off command's function
checks (lock, design, bench, coverage and mutants) at both levels, and the
lock, design and bench checks of the 125 MHz grade, takes the
lane through the whole flow to its views and checks the placed lane against
the floorplan and scan targets, its spare cells included, runs that spare
check on two bad inputs (`make spares-bad-input`), proves the placed netlist
equal to the RTL, synthesizes and places the top and checks its floorplan
and spare cells, and runs the early sign-off at both levels.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the
whole sign-off on the lane and then on the top, and then the project's own
checks (`make own-checks`), which are held to `signoff/pending`: both
floorplans with their spare cells (and the spare check's bad inputs), the
top's global route (DR-2), the VDDA straps (DR-12), flat
timing of both levels with the lane budgets, the lane's final netlist
proved equal to the RTL, the proof that top mutant 25 changes no output of
the point queue (and its bad input, on which it must fail), scan shift
through every chain, unknown control outputs after each reset, the fetch
round trip, the restart window, a monitor over every bench run that fails
when a fetch request finds the arbiter not ready (and its bad input), the
clock enable monitor over every bench run, which fails when a register
group with an exact gate enable changes without it (and its bad input), the
port traces of the top and of every lane compared cycle by cycle with
release 1.1's RTL over every bench run (and its bad input), the proof that
top mutant 19 changes no output of the reorder buffer (and its bad input),
the long-pause bench (DR-15), the random-start probe (the workload run
with every register starting from random values, seeds 1 to 6; a probe, not
a bench run) and its bad input, and the kit's
antenna deck made stricter (no credit for a diode that only a higher metal
joins) on both GDS, first run on a bad input, on which it must fail.
`make power-breakdown` splits both levels' sign-off power tables by cell
group, module, flop clocking and clock tree, and counts the flops that
toggle in each module and in each unit of the image store (run records R13
to R15). The sign-off prices power over the workload's busy span;
`make power-whole-run` gives the whole run's figures and breakdowns beside
it.
`make GRADE=125 signoff` and `make GRADE=125 handoff` do the same for the
125 MHz grade, into build folders named with `_125` (`make help`), and
`make GRADE=125 rect_lane-paths` or `gatun_rect-paths` list a stage's setup
paths by class (run record R16).
`make handoff` gathers the GDS, LEF, Liberty for three corners, netlist,
SPEF for each corner and SDC for each mode of both levels, the lane's
budgets and the PHY views into `build/handoff`, with a manifest (the
integration notes, Hand-off). Other targets are listed by `make help`;
build products go under `build/`.

## Tools the project needs

- The installed sign-off command `signoff`. Only its SIGNOFF PASS counts as
  signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the steps each one runs.
- OpenROAD, KLayout, Verilator, SymbiYosys with Yosys and ABC, and Python
  3.11 with pytest.
- The IHP SG13G2 kit under `$PDK_ROOT`, with the flow's platform files
  under `$FLOW_HOME`.

## Testbench runs

| Run | What it checks |
|---|---|
| `workload` | sustained traffic of 1,877 points in map order; every result bit for bit; cycles per pixel |
| `core_reset` | `rst_n` alone in mid-traffic, and a point in the first cycle after it |
| `capture_reset` | `cam_rst_n` alone in mid-line (DR-3), the next frame checked through fetched windows |
| `ring_reset` | `ring_rst_n` alone with the PHY enabled (DR-5, DR-6) |
| `camera_model` | a camera-model write under continuous traffic (DR-5, DR-17) |
| `pose_table` | the pose table's wrap, late and early poses, a wrong index (DR-4) |
| `window` | points ahead of the writer, behind the window, and a PHY disable while held (DR-8, DR-11, DR-16) |
| `edges` | points at both image edges, off the swath and on the strip's first lines (DR-10) |
| `restart` | a strip restart with points in flight (DR-14) |
| `reorder` | results under `pix_ready` back-pressure and four-iteration points |
| `ring` | every register over the register ring; test mode at the ports after each reset, with the first transfers and the result timing of every lane and context |
