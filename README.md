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

The routed top of release 1.4 (commit 8f19619, run record R18), 6,666.72 x
1,602.72 um; the release notes (Release 1.4) describe the picture.

## Status

The figures of the 115 MHz and 125 MHz releases come from commit 17c087b,
the ECO of release 1.5 (run record R19), or from 8f19619 (R18) where the ECO
leaves them unchanged; clean runs of this commit's `make signoff` and `make
GRADE=125 signoff` rebuild both bases and the ECO byte for byte (R20). Only a
SIGNOFF PASS of the installed sign-off command `signoff` counts as signed off.
The derivative of release 1.6 is signed off at both levels, the first release
since 1.1 (commit 5c876e0) that is.

- Release 1.4 (8f19619), the 115 MHz and 125 MHz bases. The lane passes its
  whole sign-off at both grades. The top is not signed off. It is SIGNOFF
  OPEN on the mutant check alone (25 of 30 against 26), because the
  command's proof of survivor 19 runs under a 20 s CPU limit at patience 10
  (`tool:`), and our own proof that survivor 19 changes no output stands in.
- Release 1.5 (17c087b), the metal-only ECO that returns an unconverged point
  as a miss. The ECO lane passes its whole sign-off at both grades. The ECO
  top passes every check that runs, the mutant check included, but is not
  signed off. The frozen check stops on a top DEF left equal to its start by
  design, so it and the five goals that only it measures are pending
  (`tool:`), and our own DEF and GDS comparison stands in. The release run
  (`signoff run --release`) fails at the top on these rows alone.
- Release 1.6, the 1,480 um strip derivative (the design plan, The 1,480 um
  strip): release 1.5's function in a strip of 7,041.12 x 1,470.42 um, built
  anew with `make STRIP=1480` from the patched RTL (run record R20). Both
  levels pass their whole sign-off and its release run (SIGNOFF PASS, lane
  29 and top 30 checks) from a clean checkout of commit 66b3699, where its
  figures come from, and every own check of the derivative passes, the
  global route with no gcell over capacity among them. Release 1.6 is
  commit 29f1ab8 (tag v1.6), whose changes since 66b3699 are CI's recipe
  and a guard that keeps the derivative's lane height its own.

Our own checks have open rows in `signoff/pending` too. The top's global
route has one gcell over capacity at both grades, while its detailed route is
clean (`own:top_route`, `own_125:top_route`). At 125 MHz the top's side of
the lanes' `cam_stopped` input is 0.166 ns over its share in flat timing
(`own_125:flat_timing`, `own_125:eco_flat_timing`). A fix of either needs new
base layers, and the released bases are held as they are for release 1.5's
metal-only ECO. The derivative designs both causes out from its floorplan.
The release notes give each release's figures and open rows, and the
weaknesses and checks not run.

## Targets and results

| Target | Limit or goal | Release 1.5, 115 MHz | Commit, run | State | 1,480 um strip |
|---|---|---|---|---|---|
| Lane sign-off, whole | SIGNOFF PASS | SIGNOFF PASS, 29 checks, the ECO configuration in the patched copy (release 1.4: 30) | 17c087b, R19 | closed | SIGNOFF PASS, 29 checks, and `--release` SIGNOFF PASS, in the patched copy, clean checkout of 66b3699, R20 |
| Top sign-off, whole | SIGNOFF PASS | SIGNOFF OPEN, every check that runs passes, the mutant check too. The frozen check stops on the unchanged top, and it and the five goals that only it measures are pending (`tool:`) | 17c087b, R19 | open (`tool:`) | SIGNOFF PASS, 30 checks, and `--release` SIGNOFF PASS, mutants included, clean checkout of 66b3699, R20 |
| Clocks | `clk` 115 MHz, `cam_clk` 25 MHz, `ring_clk` 20 MHz, asynchronous | all three timed in `func` and `shift` at slow and fast, 5% OCV | 8f19619, R18 | closed | as release 1.5, R20 |
| Lane setup / hold, sign-off, slow / fast | >= 0 | +0.562 / +0.061 ns, as release 1.4 | 17c087b, R19 | closed | +0.468 / +0.070 ns, R20 |
| Top setup / hold, sign-off, slow / fast | >= 0 | +0.686 / +0.086 ns, with the new lane views, as release 1.4 | 17c087b, R19 | closed | +0.138 / +0.101 ns (line cache address), R20 |
| Flat timing, both levels, extracted | >= 0 | with the ECO lane, func +0.650 / +0.086 ns, shift +1.411 / +0.086 ns, across the lane boundary +1.266 / +0.210 ns, as release 1.4 | 17c087b, own check in R19 | closed | func +0.138 / +0.081 ns, shift +1.406 / +0.082 ns, across the lane boundary +0.716 / +0.181 ns, R20 |
| Lane port budgets | each side inside its share | lane side +0.354 ns (camera model) and top side +0.420 ns (scan outputs) at worst, func setup | 8f19619, own check in R18 | closed | the 115 MHz shares kept: lane side +0.291 ns and top side +0.236 ns (camera model) at worst; `cam_stopped` top side +2.038 ns, R20 |
| Skew at port registers | <= 0.5 ns (func) | lane 0.093 ns, top 0.059 ns, slow | 8f19619, R18 | closed | lane 0.106 ns, top 0.045 ns, R20 |
| South edge: `gp_*` in 3.9 ns, `pix_*` out 4.35 ns. North edge: `pose_*` in 3.5 ns, ring 40% | met | in the top's sign-off port budgets | 8f19619, R18 | closed | met, in the top's sign-off, R20 |
| Outline | 4:1 to 5:1, strip <= 10,714,200 um2 (goal) | 6,666.72 x 1,602.72 um, 4.16:1, 10,684,885 um2, as release 1.3 | 8f19619, R18 | closed | 7,041.12 x 1,470.42 um, 4.79:1, 10,353,404 um2, R20 |
| Lane outline and utilization | <= 1,543,200 um2 (goal), 52% at placement | 2,021.28 x 760 um, 1,536,173 um2, 52.2% with the spares (52.0% at release 1.3) | 8f19619, R18 | closed | 2,208.48 x 694.8 um, 1,534,452 um2, 52.3% with the spares, R20 |
| Channels between partitions | <= 40 um | 40 um between the lanes of a pair | 8f19619 | closed | 40 um, R20 |
| Top global route (DR-2) | no gcell over capacity | 1 gcell over by the router's report, 0 in its final table, detailed route clean | 8f19619, own check in R18 | open (`own:top_route`) | 0 gcells over capacity, detailed route clean, R20 |
| Static IR at the busy span's power, VDD / VSS | lane 1%, top 2%, sum 3% | VDD 0.032% + 0.211%, VSS 0.027% + 0.229% | 8f19619, R18 | closed | lane 0.037%, top 0.261% (worst rail), R20 |
| Static IR, VDDA | top straps 0.5%, all 2% | 0.070% in the straps, 1.570% with the PHY's own | eefadc0 (V2), own check again in R18 | closed | 0.070% in the straps, R20 |
| Fetch round trip | <= 8 cycles | 6 at every lane, on release 1.4's RTL and on the patched RTL in the copy | own checks in R18 and R19 | closed | 6 at every lane, 2 cycles of margin, on the patched RTL, R20 |
| Throughput, workload | <= 5 cycles per pixel | 4.40 | 8f19619, R18 | closed | 4.40, R20 |
| Lane power, busy span of the workload, typical corner | <= 17.78 mW (goal) | 17.63 mW, as release 1.4, spares 0.061 mW of it | 17c087b, R19 | closed | 17.16 mW, R20 |
| Top power with four lanes, busy span, typical corner | <= 89.2 mW (goal) | 88.25 mW, as release 1.4 | 17c087b, R19 | closed | 86.33 mW, R20 |
| Cells | lane about 17,000, top 15,000 | lane 30,249 (`NEWTON_MULTS` = 3, the design plan, Lane area), top's own logic 14,649 (14,673 at release 1.3, as synthesis reads the lane's new timing views), spares counted apart | 8f19619, R18 | closed, lane 1.8 times the first estimate | lane 30,166, top 14,643, R20 |
| Coverage | 90% lines and branches | on the patched RTL, lane 97.1% / 95.4%, top 98.4% / 97.1% | 17c087b, R19 | closed | lane 97.1% / 95.4%, top 98.4% / 97.1%, R20 |
| Mutants, lane | 26 of 30, 14 of 20 control | on the patched RTL, 28 of 30, 19 of 20, the draw and survivors of release 1.4 | 17c087b, R19 | closed | 28 of 30, 19 of 20, R20 |
| Mutants, top | 26 of 30, 14 of 20 control | on the patched RTL, 26 of 30 (mutant 28 now proved equal), 16 of 20. Control survivor 104 is new, hidden by the new rule, and caught by the restart flag check in the patched copy | 17c087b, R19 | closed | 26 of 30, 16 of 20, R20 |
| Scan shift, every chain | one shift per flop | the lane's 2 chains alone, the top's 12 with the lanes in place. The spare registers (8 a lane, 16 in the top) lie outside the chains and are not shifted | own check in R18 | closed | own check passes, R20 |
| Control outputs after reset | never unknown | known after all 5 resets | own check in R18 | closed | own check passes, R20 |

The 125 MHz grade is release 1.5 (17c087b) on release 1.4 (8f19619), from
`make GRADE=125 signoff` and the own checks on the grade's build. Its other
rows are in the release notes (Release 1.5, Results at 125 MHz).

| Target, 125 MHz grade | Limit or goal | Measured | Commit, run | State |
|---|---|---|---|---|
| `clk` period, both levels | <= 8.0 ns (goal of each grade configuration) | 8.0 ns, goals PASS at both levels | 8f19619, R18 | closed |
| Lane sign-off, whole | SIGNOFF PASS | SIGNOFF PASS, 29 checks, the ECO configuration in the patched copy | 17c087b, R19 | closed |
| Top sign-off, whole | SIGNOFF PASS | SIGNOFF OPEN as at 115 MHz, the frozen check and its five goals pending (`tool:`) | 17c087b, R19 | open (`tool:`) |
| Lane / top setup and hold, sign-off, slow / fast | >= 0 | lane +0.425 / +0.059 ns, top +0.189 / +0.094 ns with the new lane views, as release 1.4 | 17c087b, R19 | closed |
| Flat timing, both levels, extracted | >= 0 | with the ECO lane, func +0.188 / +0.066 ns, shift +1.474 / +0.065 ns, across the lane boundary +0.745 ns setup, as release 1.4 | 17c087b, own check in R19 | closed |
| Lane port budgets, set again at 8.0 ns | each side inside its share | top's side of `cam_stopped` 0.166 ns over its 60% (the path has 1.793 ns to spare), every other side inside, the least +0.197 ns, scan outputs' share now 81% (R18) | 8f19619, R18, the same with the ECO lane (17c087b, R19) | open (`own_125:flat_timing`, `own_125:eco_flat_timing`) |
| Outline | strip <= 10,714,200 um2, 4:1 to 5:1 (goal) | 6,683.04 x 1,602.72 um, 4.17:1, 10,711,042 um2, as release 1.3 | 8f19619, R18 | closed |
| Lane outline and utilization | <= 1,543,200 um2 (goal), 52% at placement | 2,029.44 x 760 um, 1,542,374 um2 (826 um2 inside), 52.4% with the spares | 8f19619, R18 | closed, thin |
| Top global route | no gcell over capacity | 1 overflow in the router's final table, detailed route clean | 8f19619, own check in R18 | open (`own_125:top_route`) |
| Power, busy span, typical corner | no goal at the grade | lane 19.12 mW, top with four lanes 95.45 mW, as release 1.4 | 17c087b, R19 | reported |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, the sign-off command's function checks, the lane
through the whole flow and the top through placement with their floorplan
checks, the lane's equivalence check, the early sign-off, the ECO's function
checks, and the 1,480 um strip's floorplan checks and early sign-off
(`make STRIP=1480 strip-ci`). The release notes (Release 1.5, Checks) list
every check. From a clean clone of 29f1ab8 with an empty HOME, CI took
1,037 s, with the front-end sign-off beside the flow's checks.

| Command | What it does |
|---|---|
| `make signoff` | rebuilds release 1.4 from a clean checkout to GDS, signs off the lane and then the top, makes release 1.5's ECO and signs it off in the patched copy, then runs the project's own checks against `signoff/pending` |
| `make GRADE=125 signoff`, `make GRADE=125 handoff` | the same for the 125 MHz grade, into build folders named with `_125` |
| `make handoff`, `make eco-handoff` | GDS, LEF, Liberty for three corners, netlist, SPEF for each corner and SDC for each mode of both levels, the lane's budgets and the PHY views into `build/handoff`, with a manifest (the integration notes, Hand-off), and the ECO's views into `build/handoff_eco` |
| `make STRIP=1480 signoff`, `make STRIP=1480 handoff` | the same for the 1,480 um strip derivative, in build folders of its own (the design plan, The 1,480 um strip) |
| `make help` | lists the other targets, and build products go under `build/` |

The project needs the installed sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools of `tools/` (its README
gives their versions and the step each one runs), OpenROAD, KLayout,
Verilator, SymbiYosys with Yosys and ABC, Python 3.11 with pytest, and the
IHP SG13G2 kit under `$PDK_ROOT` with the flow's platforms under `$FLOW_HOME`.

## Where things are

The RTL, testbench, reference model and case files are in `rtl/`, `tb/`,
`model/` and `tests/cases/`; the constraints by mode, design descriptions,
flow, own checks, sign-off configurations and release 1.5's patches in
`constraints/`, `designs/`, `flow/`, `scripts/`, `signoff/` and `eco/`; the
PHY views in `views/`. `doc/` holds the design plan, the interface document,
the integration notes, the design review and the release notes, and `runs/`
the table of runs, the run records and the layout pictures. `tools/` holds
everything that names the tools, with its README.
