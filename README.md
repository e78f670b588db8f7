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

![Lane after routing](runs/rect_lane_layout.png)

The lane's routed layout (commit e643e6f's flow, rebuilt unchanged at 73dc144).

## Status

Figures from the flow logs at commit b7f114e (lane rebuilt from a clean build folder;
top through global route). Earlier figures name their record in `runs/`.

| Target | Limit or goal | Measured | Run | State |
|---|---|---|---|---|
| Bench, 12 runs at the top | all pass | all pass on RTL | r04 | closed |
| Cycles per pixel (workload) | <= 5.0 | 4.41 | r04 | closed |
| Lane cells at synthesis | about 17,000 | 30,582 (NEWTON_MULTS = 3) | b7f114e, r01 | open: 1.8 times the plan, not padded or cut |
| Lane placed setup, slow | WNS >= -0.43 ns | +0.810 ns | b7f114e 3_place | closed |
| Lane routed setup / hold | >= 0 | +0.960 ns slow / +0.074 ns fast | b7f114e 6_final | closed |
| Lane utilization, routed | 52% | 50.4% on 2,154.24 x 760 um | b7f114e 6_final | closed |
| Lane router violations | 0 | 0, 0 antenna | b7f114e 5_route | closed |
| Lane sign-off, whole | SIGNOFF PASS | all checks but gatesim and record passed in the earlier session's run; not rerun on this machine | (earlier session) | open |
| Lane gate-level simulation | pass | fails: the PHY model's trim check fires during reset from a random start | (earlier session) | open (bench arming) |
| Top placed setup, slow | WNS >= -0.43 ns | +0.055 ns after the clock tree | b7f114e 4_cts | closed |
| Top global route overflow (DR-2) | none | 1 gcell edge, 115% at (2548.8, 907.2) um | b7f114e 5_1_grt | open |
| Top routing, GDS, sign-off | SIGNOFF PASS | not reached | - | open |
| Own scripts (scan shift, four-state, flat timing, fetch round trip, IR VDDA) | run, each seen to fail once | flat timing and IR VDDA written, not run; others not written | - | open |
| Coverage in CI | 90% lines and branches | 98.2% / 96.7% (not yet in CI) | r04 | open |
| RTL freeze | declared | not declared | - | open |

`signoff/pending` is not written yet; the open rows above stand in for it.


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
checks (lock, design, bench and mutants) at both levels, takes the lane
through synthesis, floorplan, power grid and placement, checks the placed lane
against the floorplan and scan targets, proves the placed netlist equal to the
RTL, synthesizes the top, and runs the early sign-off at both levels.

`make signoff` rebuilds every level from a clean checkout to GDS and runs the
whole sign-off and the project's own scripts. Other targets are listed by
`make help`; build products go under `build/`.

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
