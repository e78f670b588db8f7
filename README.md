# Gatun-RECT

Gatun-RECT is the pushbroom descent-image rectifier of a lander navigation
processor, built in IHP SG13G2 for 115 MHz. The map-matching correlator sends
it ground points; for each one it finds the camera line in which the point was
seen by Newton iteration over interpolated poses, projects the point across
track, reads the 4 x 4 raw neighborhood from a rolling 16-line cache of the
camera's image, and returns the pixel resampled by cubic convolution, in the
order in which the points came. The top `gatun_rect` holds the camera capture,
the line cache (eight 512x64 SRAMs), the fetch arbiter, the reorder buffer and
the register ring; four copies of the hardened lane `rect_lane` (two 256x64
SRAMs each) do the iteration, projection and kernel. The camera PHY is a black
box whose views we wrote.

![Top after routing](runs/gatun_rect_layout.png)

The routed top with its four lanes, eight line-cache SRAMs in two columns of
facing pairs, and the PHY (a black box) at the west edge; layout of commit
9efcd90 (run record R07). The lane alone is in `runs/rect_lane_layout.png`, and the top's
global-route congestion map in `runs/gatun_rect_congestion.png`.

## Status

Both levels are routed, have a GDS, and pass the sign-off command whole
(SIGNOFF PASS) in both modes at the slow and fast corners. The RTL is frozen
at 639fb8e. Figures come from the runs named in the table, whose records
are in `runs/`; sign-off figures are from the runs recorded in
`runs/signoff.csv`.

| Target | Limit or goal | Measured | Commit, run | State |
|---|---|---|---|---|
| Lane sign-off, whole | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the record | e36042d, R06 | closed |
| Top sign-off, whole | SIGNOFF PASS | SIGNOFF PASS, 31 checks with the record | 9efcd90, R07 | closed |
| `make signoff` from a clean checkout | runs | 53 min, both SIGNOFF PASS, OWN CHECKS PASS | a711be9, R07 | closed |
| CI (`make ci`) from a clean checkout | passes | passes in 10.0 min | 3d55827 | closed |
| Bench, 12 runs at the top | all pass | all pass, RTL and lane netlists | R06 | closed |
| Cycles per pixel (workload) | <= 5.0 | 4.41 | R06 | closed |
| Coverage, in CI | 90% lines and branches | 98.2% lines, 96.7% branches | c385c3d, R06 | closed |
| Lane setup / hold, sign-off | >= 0 | +0.912 / +0.083 ns | e06dc3d, R06 | closed |
| Top setup / hold, sign-off | >= 0 | +0.051 / +0.067 ns | 9efcd90, R07 | closed, thin (reset to `u_lane3`, below) |
| Flat timing, both levels | >= 0 | func +0.135 / +0.067 ns, shift +1.206 / +0.067 ns | 9efcd90, R07 | closed |
| `pose_*`, `gp_*` paths, flat (DR-9) | >= 0 | setup +1.914 / +1.450 ns, hold +0.073 / +0.086 ns | 9efcd90, R07 | closed |
| Fetch round trip | <= 8 cycles | 6 at every lane | R06 | closed |
| Scan shift, every chain | one shift per flop | 2 lane chains, 14 top chains | R06 | closed |
| Control outputs after reset | never unknown | known after all 5 resets | R06 | closed |
| VDDA drop, top share (DR-12) | <= 0.5% | 0.07%, 0.2 mA/um against 16 | 9efcd90, R07 | closed |
| Top global route (DR-2) | no overflow | no gcell over capacity, Metal5 not held back; detailed route clean | 9efcd90, R07 | closed, thin (below) |
| Antennas, stricter deck (not in sign-off) | no fault | no fault in the lane's or the top's GDS | 9efcd90, R07 | closed |
| Lane cells at synthesis | about 17,000 | 30,580 (`NEWTON_MULTS` = 3) | R01, R06 | open: 1.8 times the plan, not padded or cut |
| Lane utilization at placement | 52% | 49.0% on 2,154.24 x 760 um | e06dc3d, lane 3_place | open: 52% needs 2,030.40 x 760 um |
| Surviving mutants | none | lane 96; top 25, 29, 31, 32, each argued unobservable at the ports (25 by an induction proof outside the repository) | R06 | open |
| DR-15 (pause over 2,048 lines) | directed test | 48 points after a 2,083-line pause, all exact, no lane missing | R06, `make gatun_rect-long-pause` | closed |
| RTL freeze | declared | frozen at 639fb8e (plan, RTL freeze) | - | closed |

`signoff/pending` lists what is open for the sign-off command and the
project's own checks (`make own-checks`); it is empty.

### Weaknesses and checks not run

- The top's setup slack at sign-off, +0.051 ns, is on the path from the
  core reset synchronizer to `u_lane3/rst_n`, through a chain of 28 buffers
  that repair strung through the reset's buffer tree. The flow reads it
  0.25 ns better than sign-off. Driving the lanes' reset pins from a copy
  of the bypass mux took the path off the chain, but its global route
  came out one gcell over capacity, so it was not kept (R07, run e); a
  register stage for each lane's reset is an RTL change after freeze, not
  made.
- DR-2 is met with little to spare: a run that only added a setup margin
  to repair brought back one gcell over capacity at a pair channel's spine
  end (R07, run d).
- The kit's extra DRC rules and the density check were not run, since the
  sign-off settings leave them out above 10,000 cells; the SRAMs, the lanes
  (at the top) and the PHY are checked as black boxes (R06).
- The restart run's case depends on a gap of 39 PHY cycles chosen against
  today's lane timing; the bench's lane set-up took 43 s on a loaded machine
  against a budget of 40 s (22 to 23 s alone) (R06).
- Five mutants survive, each argued unobservable at the ports (R06); the
  induction proof for top 25 was a scratch run outside the repository.
- Scan chain 8's `scan_in` must change while `clk` is low (the integration
  notes); the pose SRAMs' `DOUT[63]` is unused, leaving 8 unloaded drivers
  in flat timing.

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
checks (lock, design, bench, coverage and mutants) at both levels, takes the
lane through the whole flow to its views and checks the placed lane against
the floorplan and scan targets, proves the placed netlist equal to the RTL,
synthesizes the top, and runs the early sign-off at both levels.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the
whole sign-off on the lane and then on the top, and then the project's own
checks (`make own-checks`), which are held to `signoff/pending`: both
floorplans, the top's global route (DR-2), the VDDA straps (DR-12), flat
timing of both levels, scan shift through every chain, unknown control
outputs after each reset, the fetch round trip, the long-pause bench
(DR-15), and the kit's antenna deck made stricter (no credit for a diode
that only a higher metal joins) on both GDS, which the sign-off command
does not run; that last check is first run on a bad input, on which it
must fail.
`make handoff` gathers the GDS, LEF, Liberty for three corners, netlist,
SPEF and SDC of both levels and the PHY views into `build/handoff`. Other
targets are listed by `make help`; build products go under `build/`.

The project needs the installed sign-off command `signoff` (only its
SIGNOFF PASS counts as signed off), the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
KLayout, Verilator, Python 3.11 with pytest, and the IHP SG13G2 kit under
`$PDK_ROOT` with the flow's platform files under `$FLOW_HOME`.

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
| `ring` | every register over the register ring |
