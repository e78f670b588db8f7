# Gatun-RECT

Gatun-RECT is the pushbroom descent-image rectifier of a lander navigation
processor, built in IHP SG13G2 for 115 MHz. For each ground point from the
map-matching correlator it finds by Newton iteration the camera line in which
the point was seen, reads its 4 x 4 raw neighborhood from a rolling 16-line
cache, and returns the pixel resampled by cubic convolution, in map order.
Four hardened lane partitions `rect_lane`, with two 256x64 pose SRAMs each, do
the iteration, projection and kernel. The top `gatun_rect` holds the camera
capture, the line cache in eight 512x64 SRAMs, the fetch arbiter, the reorder
buffer and the register ring, and places the camera PHY, a black box whose
views we wrote, at its west edge.

![Top after routing](runs/gatun_rect_layout.png)

The routed top of release 1.8 at 115 MHz (run record R22), 6,664.80 x
1,602.72 um; the release notes (Release 1.4) describe the floorplan.

## Status

Release 1.8 keeps the kit's wide TopMetal2 spacing (its rule TM2.bR) in the
top's power grid, and tests the lanes' four-multiplier Newton engine in
simulation. The RTL is release 1.7's, and so are the lanes of every
configuration and the whole 1,480 um strip, GDS for GDS. Release 1.8 is
commit d34f079 (tag v1.8), and the commits after it change only records
and documents. Its figures come from run record R22, where `make signoff`
and `make GRADE=125 signoff` in clean checkouts of d34f079 built both
levels of the 115 MHz strip and of the 125 MHz grade to GDS and signed them
off; only the tops' GDS changed. The 1,480 um strip's figures stand from
release 1.7 (R21). Only a SIGNOFF PASS of the installed sign-off command
`signoff` counts as signed off.

Both levels of every configuration pass their whole sign-off (SIGNOFF PASS,
lane 29 checks, top 30). The own checks pass but for the rows in
`signoff/pending`: the rough descent's throughput in every configuration
(below), and two spare reaches at the 125 MHz grade: one repair buffer in
the gap along lane 1's south edge stands 1,355 um from a cluster against the
1,250 um that the floorplan check allows for cells in channels
(`own_125:top_floorplan`, `own_125:top_route`), and one cell of the lane
stands 1,327 um from a spare register against 1,300 um
(`own_125:lane_floorplan`). The own checks ran in full in the clean runs
of both layouts of release 1.8 (R22), and in R21 for the 1,480 um strip.

The specification's throughput target is open. On the rough descent the
top takes 5.93 cycles a pixel against five (`own:rough_throughput`); the
sign-off's workload run flies the smooth descent and gives 4.40. The lanes'
three multipliers bound it (the design plan, Throughput and the iteration
mix). With four multipliers in every lane the same bench gives 4.61 cycles
a pixel on the rough descent (`make rect_lane-newton-four`), in simulation
only: no four-multiplier lane was synthesized or laid out. The release
notes give each release's figures, open rows and the checks not run.

The case files and the long-pause bench stand as they were locked, from
before a point that did not converge became a miss. Their expected words
under that rule come from `eco/bench.patch`, and the sign-off runs, the own
checks and CI's function checks run in a copy of the project with that patch
applied (`make bench-tree`, `build/bench_tree`). The rest of release 1.5's
metal-only ECO (its RTL and model patches, make files, `eco_*` flow scripts
and own scripts, `signoff/*_eco.toml`) stays in the tree outside the build
and CI, and runs at commit 64e2208.

## Targets and results

Figures from the sign-off runs (setup at the slow corner with OCV, hold at
the fast corner, both modes) and the own checks: those of the 115 MHz and
125 MHz tops from R22, the rest from R21, whose lanes and 1,480 um strip
release 1.8 keeps GDS for GDS (the lanes signed off again in R22 with the
same figures).

| Target | Limit or goal | 115 MHz | 125 MHz grade | 1,480 um strip | State |
|---|---|---|---|---|---|
| Lane sign-off, whole | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | closed |
| Top sign-off, whole | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | closed |
| Clocks | `clk` 115 MHz (125 at the grade), `cam_clk` 25 MHz, `ring_clk` 20 MHz, asynchronous | timed in `func` and `shift` at slow and fast | the same at 8.0 ns | the same | closed |
| Lane setup / hold | >= 0 | +0.425 / +0.091 ns | +0.302 / +0.047 ns | +0.468 / +0.070 ns | closed |
| Top setup / hold | >= 0 | +0.526 / +0.061 ns | +0.341 / +0.081 ns | +0.911 / +0.076 ns | closed |
| Flat timing, both levels, extracted | >= 0 | func +0.499 / +0.061 ns, shift +1.381 / +0.061 ns | func +0.340 / +0.087 ns, shift +1.552 / +0.087 ns | func +0.467 / +0.087 ns, shift +1.489 / +0.087 ns | closed |
| Lane port budgets | each side inside its share | least lane side +0.301 ns, top side +0.414 ns (func setup) | shares set again at 8.0 ns kept: least lane side +0.210 ns, top side +0.766 ns | least lane side +0.306 ns, top side +0.357 ns | closed |
| Skew at port registers | <= 0.5 ns (func) | lane 0.077 ns, top 0.104 ns | lane 0.108 ns, top 0.065 ns | lane 0.106 ns, top 0.060 ns | closed |
| South edge `gp_*` in 3.9 ns, `pix_*` out 4.35 ns; north edge `pose_*` in 3.5 ns, ring 40% | met | met in the top's sign-off | met | met | closed |
| Outline | 4:1 to 5:1, strip <= 10,714,200 um2 (goal) | 6,664.80 x 1,602.72 um, 4.16:1, 10,681,808 um2 | 6,684.96 x 1,602.72 um, 4.17:1, 10,714,119 um2 | 7,041.12 x 1,470.42 um, 4.79:1, 10,353,404 um2 | closed |
| Lane outline and utilization | <= 1,543,200 um2 (goal), 52% at placement | 2,020.32 x 760 um, 1,535,443 um2, 52.2% placed | 2,030.40 x 760 um, 1,543,104 um2 (capped at the goal), 52.3% placed | 2,208.48 x 694.8 um, 1,534,452 um2, 52.3% placed | closed |
| Channels between partitions | <= 40 um | 40 um | 40 um | 40 um | closed |
| Top global route | no gcell over capacity | 0 | 0 | 0 | closed |
| Wide TopMetal2 spacing (the kit's rule TM2.bR) | 5.0 um beside a line wider than 5.0 um over more than 50 um | met: the VSS strap over the PHY's north edge stands 5.00 um from the VSSA band (4.395 um in release 1.7) | met, the same | met, no pair to mend | closed |
| Static IR, worst core rail | lane 1%, top 2%, sum 3% | lane 0.029%, top 0.249% | lane 0.039%, top 0.255% | lane 0.037%, top 0.317% | closed |
| Static IR, VDDA | top straps 0.5%, all 2% | 0.070% in the straps | 0.070% | 0.070% | closed |
| Fetch round trip | <= 8 cycles | 6 at every lane | 6 | 6 | closed |
| Throughput, smooth descent (sign-off workload) | <= 5 cycles a pixel | 4.40 | 4.40 | 4.40 | closed |
| Throughput, rough descent | <= 5 cycles a pixel | 5.93 | 5.93 | 5.93 | open (`own:rough_throughput`, `own_125:rough_throughput`) |
| Four-multiplier engine (`NEWTON_MULTS = 4`), simulated | every bench run passes | 13 of 13 runs pass; rough descent 4.61 cycles a pixel | 13 of 13 | as 115 MHz | closed, in simulation only |
| Lane power, busy span, typical corner | <= 17.78 mW (goal) | 17.35 mW | 18.84 mW (no goal) | 17.16 mW | closed |
| Top power with four lanes, busy span | <= 89.2 mW (goal) | 87.30 mW | 94.02 mW (no goal) | 86.45 mW | closed |
| Cells at synthesis | lane about 17,000, top 15,000 | lane 30,166, top 14,635 | lane 30,482, top 14,658 | lane 30,166, top 14,576 | closed, lane 1.8 times the estimate |
| Coverage | 90% lines and branches | lane 97.1% / 95.4%, top 98.4% / 97.2% | lane 97.4% / 95.0%, top 98.5% / 97.0% | as 115 MHz | closed |
| Mutants, lane / top | 26 of 30 and 14 of 20 control, each | lane 28 / 19, top 26 / 16 | lane 28 / 19, top 26 / 16 | as 115 MHz | closed |
| Scan shift, every chain | one shift per flop | own check passes | passes | passes | closed |
| Control outputs after reset | never unknown | known after all 5 resets | the same RTL | the same RTL | closed |

## Known issues

- The sign-off's DRC check passed on release 1.7's 115 MHz and 125 MHz tops,
  which broke the kit's rule TM2.bR once each
  (`gatun_rect:drc:rule/TM2.bR`, 4.395 um against 5.0 um over 300 um at
  (150.00, 990.64)). Release 1.8 mends it, and the check that stands for
  that rule is the power grid stage's own, over the supply nets' TopMetal2
  boxes, the only TopMetal2 in the top (R22).
- The four-multiplier Newton engine is tested in simulation only; no
  netlist, equivalence proof or layout of it exists in this release.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests and regenerates every case file, the sign-off
command's function checks of both levels, the lane through the whole flow
and the top through placement with their floorplan checks, the lane's
equivalence check, the early sign-off, and the 1,480 um strip's floorplan
checks and early sign-off (`make STRIP=1480 strip-ci`), the top bench
with four multipliers in every lane and its bad input, and the top power
grid stage's bad input. The release notes (Release 1.7 and Release 1.8,
Checks) list every check. From a clean clone of d34f079 with an empty HOME,
CI passed in 1,159 s (R22), beside two clean sign-off runs on the same
machine.

| Command | What it does |
|---|---|
| `make signoff` | builds both levels from a clean checkout to GDS, signs off the lane and then the top in the bench tree, then runs the project's own checks there against `signoff/pending` |
| `make GRADE=125 signoff`, `make STRIP=1480 signoff` | the same for the 125 MHz grade and for the 1,480 um strip (the design plan, The 1,480 um strip), into build folders named with `_125` and `_s1480` |
| `make handoff` (and with `GRADE=125` or `STRIP=1480`) | GDS, LEF, Liberty for three corners, netlist, SPEF for each corner and SDC for each mode of both levels, the lane's budgets and the PHY views into `build/handoff`, with a manifest (the integration notes, Hand-off) |
| `make gatun_rect-rough-throughput` | the top on the rough descent, held to five cycles a pixel |
| `make rect_lane-newton-four` | every top bench run and the rough descent with `NEWTON_MULTS = 4` in every lane |
| `make help` | lists the other targets, and build products go under `build/` |

The project needs the installed sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools of `tools/` (its README
gives their versions and the step each one runs), OpenROAD, KLayout,
Verilator, SymbiYosys with Yosys and ABC, Python 3.11 with pytest, and the
IHP SG13G2 kit under `$PDK_ROOT` with the flow's platforms under `$FLOW_HOME`.

## Where things are

The RTL, testbench, reference model and case files are in `rtl/`, `tb/`,
`model/` and `tests/cases/`; the constraints by mode, design descriptions,
flow, own checks and sign-off configurations in `constraints/`, `designs/`,
`flow/`, `scripts/` and `signoff/`, and the test patch and release 1.5's
ECO in `eco/`; the
PHY views in `views/`. `doc/` holds the design plan, the interface document,
the integration notes, the design review and the release notes, and `runs/`
the table of runs, the run records and the layout pictures. `tools/` holds
everything that names the tools, with its README.
