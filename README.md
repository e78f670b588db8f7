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

The routed top of commit 74c42fc (run record R08), 6,671.52 x 1,602.72 um:
the four lanes (framed, each with its two pose SRAMs along its outer edge),
the eight line-cache SRAMs (framed) in two columns of facing pairs around
the spine, and the PHY (grey) at the west edge. Metal2 is drawn alone, so
the density of its wiring shows where the cells stand; the power grid is
left out. The lane alone is in `runs/rect_lane_layout.png`, and the top's
global-route congestion map in `runs/gatun_rect_congestion.png`.

## Status

Both levels are signed off at release 1.1. `make signoff` from a clean
checkout of commit 5c876e0 built both levels to GDS and gave SIGNOFF PASS
at the lane and at the top, and the project's own checks passed;
`signoff run --release` then passed at both levels (run record R12). The
top had been open at release 1.0 on its mutant check alone, one mutant short
of the bar. A test-mode case in the bench's ring run now catches the mutant
that the lanes' reset stages added, and the check catches 26 of 30 (R12).
The layouts are those of release 1.0: the RTL, constraints and flow did not
change, and the clean checkout rebuilt the same GDS (equal checksums). The
layout figures below come from those layouts, the sign-off figures from the
runs recorded in `runs/signoff.csv`.

| Release | Commit | Lane | Top | Open |
|---|---|---|---|---|
| 1.0 | d38aac9, layouts built from 74c42fc, the same from a clean checkout of 9affc5b | SIGNOFF PASS | SIGNOFF OPEN; `--release` SIGNOFF FAIL | the top's mutant check, 25 of 30 against 26 |
| 1.1 | 5c876e0, from a clean checkout | SIGNOFF PASS; `--release` SIGNOFF PASS | SIGNOFF PASS; `--release` SIGNOFF PASS | nothing in `signoff/pending`; weaknesses below |

A clone carries no tags, so the table names each release by its commit;
the tags `v1.0` and `v1.1` mark the same commits in this repository.

| Target | Limit or goal | Measured | Commit, run | State |
|---|---|---|---|---|
| Lane sign-off, whole | SIGNOFF PASS | SIGNOFF PASS, 29 checks | 5c876e0 (layouts of 74c42fc), R12 | closed |
| Top sign-off, whole | SIGNOFF PASS | SIGNOFF PASS, 30 checks | 5c876e0 (layouts of 74c42fc), R12 | closed |
| `make signoff` from a clean checkout | lane SIGNOFF PASS, top SIGNOFF PASS, own checks pass | lane SIGNOFF PASS (29 checks with the record); top SIGNOFF PASS (30 checks with the record); OWN CHECKS PASS (all 19); GDS checksums equal to those of 74c42fc | 5c876e0, R12 | closed |
| `signoff run --release`, both levels | SIGNOFF PASS | lane SIGNOFF PASS; top SIGNOFF PASS (30 checks) | 5c876e0, R12 | closed |
| CI (`.ci/run`, empty HOME) from a clean checkout | passes | passes in 9.3 min, the top's mutant check at 26 of 30 among its checks | 4d82f46 | closed |
| Hand-off (`make handoff`) from a clean checkout | both levels' views | 30 files and a manifest, after `make signoff` | 9affc5b | closed |
| Lane setup / hold, sign-off, slow / fast | >= 0 | +0.939 / +0.073 ns | 74c42fc, R08 | closed |
| Top setup / hold, sign-off, slow / fast | >= 0 | +0.816 / +0.083 ns | 74c42fc, R08 | closed |
| Clocks | `clk` 115 MHz, `cam_clk` 25 MHz, `ring_clk` 20 MHz, asynchronous | all three timed in `func` and `shift` at slow and fast, 5% OCV | 74c42fc, R08 | closed |
| Flat timing, both levels, extracted | >= 0 | func +0.815 / +0.083 ns, shift +1.463 / +0.083 ns; across the lane boundary +1.595 / +0.211 ns | 74c42fc, R08 | closed |
| Lane port budgets | each side inside its share | lane side +0.773 ns and top side +0.258 ns at worst, func setup (shares in the integration notes) | 74c42fc, R08 | closed |
| South edge: `gp_*` in 3.9 ns, `pix_*` out 4.35 ns | met | in the top's sign-off port budgets and flat timing | 74c42fc, R08 | closed |
| North edge: `pose_*` in 3.5 ns, ring 40% | met | in the top's sign-off port budgets and flat timing | 74c42fc, R08 | closed |
| Outline | 4:1 to 5:1; strip <= 10,714,200 um2 (goal) | 6,671.52 x 1,602.72 um, 4.16:1, 10,692,578 um2 | 74c42fc, R08 | closed |
| Lane outline and utilization | <= 1,543,200 um2 (goal); 52% at placement | 2,023.68 x 760 um, 1,537,997 um2; 52.0% | 74c42fc, R08 | closed |
| Channels between partitions | <= 40 um | 40 um between the lanes of a pair | 74c42fc, R08 | closed |
| Top global route (DR-2) | no gcell over capacity | 0 before and after repair; router's tightest area 116% of what detailed routing can fill; detailed route clean | 74c42fc, R08 | closed, thin |
| Static IR, VDD / VSS | lane 1% + top 2%, 3% in all | 0.035% + 0.245% = 0.280% / 0.034% + 0.189% = 0.224% | 74c42fc, R08 | closed |
| VDDA (DR-12) | top 0.5% + PHY 1.5%; LEF DC limit | 0.070% on the top's straps; 0.20 mA/um against 16 | 74c42fc, R08 | closed |
| Fetch round trip | <= 8 cycles | 6 at every lane | 74c42fc, R08 | closed |
| Throughput, workload | <= 5 cycles per pixel | 4.40 | 74c42fc, R08 | closed |
| Cells | lane about 17,000; top 15,000 | lane 30,330 (`NEWTON_MULTS` = 3; the plan's corrected size, plan, Lane area); top's own logic 15,174 | 74c42fc, R01, R08 | closed, lane 1.8 times the first estimate |
| Coverage, in CI | 90% lines and branches | passes at both levels | 74c42fc | closed |
| Mutants, lane | 26 of 30, 14 of 20 control | pass (lane 96 killed by a lane bench, R10) | 74c42fc, R10 | closed |
| Mutants, top | 26 of 30, 14 of 20 control | 26 of 30 (at the bar); control 18 of 20 | 5c876e0, R12 | closed, thin |
| Scan shift, every chain | one shift per flop | the lane's 2 chains alone; the top's 12 with the lanes in place | 74c42fc, R08 | closed |
| Control outputs after reset | never unknown | known after all 5 resets | 74c42fc | closed |
| Antennas, stricter deck (not in sign-off) | no fault | no fault in the lane's or the top's GDS; fails on its bad input | 9affc5b, R08 | closed |
| Kit's extra DRC rules and density (outside CI) | no marker | lane: no marker in the 272 extra rules, SRAMs included; top: no marker in the maximum rule set (292 rules, 2 h 36 min), lanes and SRAMs included, PHY empty; density short on every metal without fill at both levels (the chip's) | 74c42fc (the GDS of releases 1.0 and 1.1), R11 | closed |
| RTL freeze | declared | 639fb8e, and the lanes' reset stages after review (1a08053) | R08 | closed |

### Weaknesses and checks not run

- The top's mutant check passes at its bar, 26 of 30, and the count rests
  on the command's proof that mutant 26 is equal, which took 40 s of the
  51 s CPU limit that the command gives it; at patience 3 on a loaded
  machine it was cut off (R12). Survivors 25, 29, 32 and 33, and control
  survivors 95 and 105, are answered by a proof of our own (25), arguments
  (R10, R12) and the scan shift and fetch wait checks, not by the bench.
- The command's proofs of mutants keep a 20 s CPU limit at any patience,
  although its help says that patience multiplies every tool's time-out;
  given 49 minutes each by hand, 25 and 29 were still undecided (R12).
- The result timing in test mode (the interface document, Test mode at
  the ports) was measured on the RTL before it was written down, and the
  bench now holds the design to it; it is the design's own behaviour, not a
  figure derived from the plan.
- DR-2's margin is the router's count with a fifth of Metal2 and Metal3 held
  back for pin access (30% before, the kit's flow 5%), and the tightest
  28.8 um square is over what detailed routing can fill by the router's
  estimate; only the detailed route shows that the tracks suffice (R08).
- The router's own antenna check credits a diode joined only through a
  higher metal; an antenna repair stage now takes its nets from OpenROAD's
  check, which the sign-off runs (R08).
- The kit's extra DRC rules and density run outside the sign-off, by hand (R11); the
  SRAMs, the lanes (at the top) and the PHY are black boxes in the
  sign-off's DRC and LVS. The lane's die-level density is short on every
  metal, as a block without fill is; fill is the chip's.
- The restart bench case is tuned to land its restart in a fetch request's
  cycle (now 20 PHY cycles); the restart window check fails when a change
  of timing moves it out, as it did with the reset stages (R08).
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
timing of both levels with the lane budgets, the lane's final netlist
proved equal to the RTL, the proof that top mutant 25 changes no output of
the point queue (and its bad input, on which it must fail), scan shift
through every chain, unknown control outputs after each reset, the fetch
round trip, the restart window, a monitor over every bench run that fails
when a fetch request finds the arbiter not ready (and its bad input), the
long-pause bench (DR-15), and the kit's
antenna deck made stricter (no credit for a diode that only a higher metal
joins) on both GDS, first run on a bad input, on which it must fail.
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
