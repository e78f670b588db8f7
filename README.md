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

The routed top of release 1.4 (commit 8f19619, run record R18), 6,666.72 x
1,602.72 um: the four lanes (framed, each with its two pose SRAMs along its
outer edge), the eight line-cache SRAMs (framed) in two columns of facing
pairs around the spine, the PHY (grey) at the west edge, and the top's 18
clusters of spare cells (red squares). Metal2 is drawn alone, so the
density of its wiring shows where the cells stand; the power grid is left
out. The lane alone, with its 30 clusters, is in `runs/rect_lane_layout.png`,
and the top's global-route congestion map in `runs/gatun_rect_congestion.png`,
both of the same release.

## Status

Release 1.5 (run record R19) changes one result: a point that does not
converge (result bit 9) is returned as a miss too, with bit 8 set and its
pixel bits clear (`doc/interface.rst`, Result word). It is a metal-only ECO
on release 1.4's routed lane, made with one spare mux in each lane's
cluster 20 and four rerouted nets; no cell is added, removed, moved or
resized. The top keeps release 1.4's database and takes the new lane GDS
and views. Release 1.4's RTL, model, bench, flow and databases stay as they
were and `make` still builds them: the RTL, model and test changes are
patches in `eco/`, which `make` applies to a copy of the project under
`build/eco_tree`, where the ECO's sign-off runs. At both grades the ECO
lane passes its whole sign-off (SIGNOFF PASS). The ECO top passes every
check that runs, the mutant check included (26 of 30, against 25 at
release 1.4), and is SIGNOFF OPEN on the sign-off's frozen check, which
stops on a final DEF equal to its start, as the unchanged top's is, and on
the five goals that only that check measures: these rows are pending with
reasons starting `tool:`, and our own check of the top's DEF and GDS
against release 1.4's stands in (`make gatun_rect-eco-frozen`). The new
lane's wires are drawn against release 1.4's in
`runs/rect_lane_eco_wires.png`.

Release 1.4 (commit 8f19619, run record R18) adds clusters of spare cells
to the base layers of both levels at both speed grades, so that a later
change of the logic can be made in the metal layers alone (plan and
integration notes, Spare cells). The RTL is release 1.3's. The 115 MHz
design is the specification's and the default of every `make` target; the
125 MHz grade (`make GRADE=125`, run record R16) runs `clk` at 8.0 ns. At
both grades the lane passes its whole sign-off, and the top passes every
check but the mutant check, which catches 25 of 30 against 26: its
survivor 19 is a power-saving gate enable that our own proof shows changes
no output, and the command's proof of it runs under a 20 s CPU limit at
patience 10 (`signoff/pending`, `tool:`, which quotes the command's help).
One of our own checks is open at both grades: the top's global route has
one gcell over capacity (`own:top_route` in `signoff/pending`), while its
detailed route is clean. Release 1.1 (commit 5c876e0) is the last release
signed off at both levels. The sign-off prices power over the workload's
busy span: 17.63 mW a lane and 88.25 mW for the strip with four lanes at
115 MHz, inside the goals of 17.78 and 89.2 mW, at the typical corner.

| Release | Commit | Lane | Top | Open |
|---|---|---|---|---|
| 1.0 | d38aac9, layouts built from 74c42fc, the same from a clean checkout of 9affc5b | SIGNOFF PASS | SIGNOFF OPEN; `--release` SIGNOFF FAIL | the top's mutant check, 25 of 30 against 26 |
| 1.1 | 5c876e0, from a clean checkout | SIGNOFF PASS; `--release` SIGNOFF PASS | SIGNOFF PASS; `--release` SIGNOFF PASS | nothing in `signoff/pending` |
| 1.2 | 0623247, from a clean checkout (R15) | SIGNOFF PASS; `--release` SIGNOFF PASS | SIGNOFF OPEN; `--release` SIGNOFF FAIL on the mutant check alone, since a release allows nothing open | the top's mutant check, 25 of 30 against 26, a fault of the command (`tool:`) |
| 1.3, 115 MHz | c2b5dfb, from a clean checkout (R17) | SIGNOFF PASS; `--release` SIGNOFF PASS | SIGNOFF OPEN; `--release` SIGNOFF FAIL on the mutant check alone | as release 1.2 |
| 1.3, 125 MHz | c2b5dfb, from a clean checkout (R17) | SIGNOFF PASS; `--release` SIGNOFF PASS | SIGNOFF OPEN; `--release` SIGNOFF FAIL on the mutant check alone | the top's mutant check, the same 25 of 30 and survivors (`tool:`) |
| 1.4, 115 MHz | 8f19619, from a clean checkout (R18) | SIGNOFF PASS; `--release` SIGNOFF PASS | SIGNOFF OPEN; `--release` SIGNOFF FAIL on the mutant check alone | the top's mutant check (`tool:`); own check of the top's global route (one gcell) |
| 1.4, 125 MHz | 8f19619, from a clean checkout (R18) | SIGNOFF PASS; `--release` SIGNOFF PASS | SIGNOFF OPEN; `--release` SIGNOFF FAIL on the mutant check alone | as 115 MHz, and flat timing's budget at `cam_stopped` (-0.166 ns) |
| 1.5, 115 MHz | 17c087b, from a clean checkout (R19): release 1.4 rebuilt, then the ECO | ECO: SIGNOFF PASS; `--release` SIGNOFF PASS | ECO: SIGNOFF OPEN; `--release` SIGNOFF FAIL on the frozen check and its goals alone | the top's frozen check and the five goals it measures (`tool:`); own check of the top's global route (one gcell) |
| 1.5, 125 MHz | 17c087b, from a clean checkout (R19): release 1.4 rebuilt, then the ECO | ECO: SIGNOFF PASS; `--release` SIGNOFF PASS | ECO: SIGNOFF OPEN; `--release` SIGNOFF FAIL on the frozen check and its goals alone | as 115 MHz, and flat timing's budget at `cam_stopped` (-0.166 ns) |

A clone carries no tags, so the table names each release by its commit;
the tags `v1.0` to `v1.5` mark the same commits in the repository where they
were made. Commits after 17c087b change only documents, add the target
that draws the ECO's wires (`runs/rect_lane_eco_wires.png`) and add the
fetch round trip on the patched RTL as an own check (`make eco-roundtrip`). The first
target table gives the 115 MHz figures and the second the 125 MHz grade's,
each with its commit and run. They follow release 1.5: a row that names
17c087b and R19 was measured on the ECO, and a row that names 8f19619 and
R18 holds unchanged for it, since the top's database is release 1.4's and
the ECO rewires four nets of the lane and moves no cell (R19).

| Target | Limit or goal | Measured | Commit, run | State |
|---|---|---|---|---|
| Lane sign-off, whole | SIGNOFF PASS | SIGNOFF PASS, 29 checks, the ECO configuration in the patched copy (release 1.4: 30) | 17c087b, R19 | closed |
| Top sign-off, whole | SIGNOFF PASS | SIGNOFF OPEN: every check that runs passes, the mutant check too; the frozen check stops on the unchanged top, and it and the five goals that only it measures are pending (`tool:`) | 17c087b, R19 | open (`tool:`) |
| Metal-only ECO, lane | no cell added, removed, moved or resized; the layers above the change held | 0, 0, 0, 0; 4 nets rerouted; Via1 to Metal4 changed, Metal1, Via4 and above as release 1.4 (frozen check, 13 of 13) | 17c087b, R19 | closed |
| Metal-only ECO, top | release 1.4's database; only the lane GDS and views new | DEF equal byte for byte, GDS equal outside the lane, the lane equal to the new lane GDS (own check standing in for the frozen check) | 17c087b, own check in R19 | closed |
| ECO equivalence | final netlist equal to the patched RTL; release 1.4's shown unequal | equal; release 1.4's unequal at one register, `u_kernel.u_info.q[26]` | 17c087b, own check in R19 | closed |
| ECO's changed paths | setup >= +0.1 ns or named; hold >= 0 | setup +7.109 ns, hold +0.185 ns at worst | 17c087b, R19 | closed |
| Unconverged results | bit 8 set, bits 7:0 clear, from release 1.5 | 816 words changed of 818 unconverged in the twelve bench runs (two were misses), every run passing against the patched model | 17c087b, R19 | closed |
| `make signoff` from a clean checkout | release 1.4 and then the ECO, signed off; own checks pass | release 1.4: lane SIGNOFF PASS, top SIGNOFF OPEN (mutant check); ECO: lane SIGNOFF PASS (30 checks with the record), top SIGNOFF OPEN (29 passed; frozen and its goals open, `tool:`); OWN CHECKS OPEN (40 pass, `top_route` open as listed) | 17c087b, R19 (127 min) | open (top frozen check, top route) |
| `signoff run --release`, ECO configurations | SIGNOFF PASS at both levels | lane SIGNOFF PASS; top SIGNOFF FAIL on the frozen check and its goals alone, since a release allows nothing open | 17c087b, R19 | open (`tool:`) |
| CI (`.ci/run`, empty HOME) from a clean checkout | passes | passes in 21.9 min at 73f1923 (code as 17c087b and the ECO wire picture), beside both grades' `make signoff` runs; it runs the ECO's function checks, not its layout | 73f1923, R19 | closed, over the 20 min aim on a loaded machine |
| Hand-off (`make eco-handoff`) from a clean checkout | both levels' views | 30 files and a manifest in `build/handoff_eco`: the ECO lane's views, the top's database files of release 1.4 with its new GDS and timing views | 17c087b, R19 | closed |
| Lane power, busy span of the workload, typical corner | <= 17.78 mW (goal) | 17.63 mW, as release 1.4; spares 0.061 mW of it | 17c087b, R19 | closed |
| Top power with four lanes, busy span, typical corner | <= 89.2 mW (goal) | 88.25 mW, as release 1.4 | 17c087b, R19 | closed |
| Spare cells, lane | about 1% of the cells; every cell near a cluster | 436 in 30 clusters, 8 with a register; 1.26% of the placed function cells; every cell within 185 um of a cluster (200 um stated) and 1,215 um of a spare register (1,300 um stated) | 8f19619, R18 | closed |
| Spare cells, top | about 1%; none in the lane channels or the PHY's keep-out | 284 in 18 clusters, 16 with a register; 1.13%; every cell within 579 um (600 um stated), those in the channels within 1,065 um (1,250 um stated) | 8f19619, R18 | closed |
| Power over the whole workload run, typical corner | none (row of its own) | lane 4.12 mW, top 26.64 mW, at release 1.2 | 0623247, R15 (W1) | reported, not run again |
| Cycle behaviour | every port as release 1.4 but the changed bits | port traces of the top and each lane equal to release 1.4's in all twelve bench runs, but bits 8 and 7:0 of unconverged results, which follow the new rule | 17c087b, own check in R19 | closed |
| Lane setup / hold, sign-off, slow / fast | >= 0 | +0.562 / +0.061 ns, as release 1.4 | 17c087b, R19 | closed |
| Top setup / hold, sign-off, slow / fast | >= 0 | +0.686 / +0.086 ns, with the new lane views, as release 1.4 | 17c087b, R19 | closed |
| Clocks | `clk` 115 MHz, `cam_clk` 25 MHz, `ring_clk` 20 MHz, asynchronous | all three timed in `func` and `shift` at slow and fast, 5% OCV | 8f19619, R18 | closed |
| Skew at port registers | <= 0.5 ns (func) | lane 0.093 ns, top 0.059 ns, slow | 8f19619, R18 | closed |
| Flat timing, both levels, extracted | >= 0 | with the ECO lane: func +0.650 / +0.086 ns, shift +1.411 / +0.086 ns; across the lane boundary +1.266 / +0.210 ns, as release 1.4 | 17c087b, own check in R19 | closed |
| Lane port budgets | each side inside its share | lane side +0.354 ns (camera model) and top side +0.420 ns (scan outputs) at worst, func setup | 8f19619, own check in R18 | closed |
| South edge: `gp_*` in 3.9 ns, `pix_*` out 4.35 ns | met | in the top's sign-off port budgets | 8f19619, R18 | closed |
| North edge: `pose_*` in 3.5 ns, ring 40% | met | in the top's sign-off port budgets | 8f19619, R18 | closed |
| Outline | 4:1 to 5:1; strip <= 10,714,200 um2 (goal) | 6,666.72 x 1,602.72 um, 4.16:1, 10,684,885 um2, as release 1.3 | 8f19619, R18 | closed |
| Lane outline and utilization | <= 1,543,200 um2 (goal); 52% at placement | 2,021.28 x 760 um, 1,536,173 um2; 52.2% with the spares (52.0% at release 1.3) | 8f19619, R18 | closed |
| Channels between partitions | <= 40 um | 40 um between the lanes of a pair | 8f19619 | closed |
| Top global route (DR-2) | no gcell over capacity | 1 gcell over by the router's report, 0 in its final table; detailed route clean | 8f19619, own check in R18 | open (`own:top_route`) |
| Static IR at the busy span's power, VDD / VSS | lane 1%, top 2%, sum 3% | VDD 0.032% + 0.211%, VSS 0.027% + 0.229% | 8f19619, R18 | closed |
| Static IR, VDDA | top straps 0.5%, all 2% | 0.070% in the straps, 1.570% with the PHY's own | eefadc0 (V2); own check again in R18 | closed |
| Fetch round trip | <= 8 cycles | 6 at every lane, on release 1.4's RTL and on the patched RTL in the copy (`make eco-roundtrip`) | own checks in R18 and R19 | closed |
| Throughput, workload | <= 5 cycles per pixel | 4.40 | 8f19619, R18 | closed |
| Cells | lane about 17,000; top 15,000 | lane 30,249 (`NEWTON_MULTS` = 3; plan, Lane area); top's own logic 14,649 (14,673 at release 1.3: synthesis reads the lane's new timing views); spares counted apart, above | 8f19619, R18 | closed, lane 1.8 times the first estimate |
| Coverage | 90% lines and branches | on the patched RTL: lane 97.1% / 95.4%; top 98.4% / 97.1% | 17c087b, R19 | closed |
| Mutants, lane | 26 of 30, 14 of 20 control | on the patched RTL: 28 of 30, 19 of 20, the draw and survivors of release 1.4 | 17c087b, R19 | closed |
| Mutants, top | 26 of 30, 14 of 20 control | on the patched RTL: 26 of 30 (mutant 28 now proved equal), 16 of 20; control survivor 104 is new, hidden by the new rule, and caught by the restart flag check in the patched copy | 17c087b, R19 | closed |
| Scan shift, every chain | one shift per flop | the lane's 2 chains alone; the top's 12 with the lanes in place; the spare registers (8 a lane, 16 in the top) lie outside the chains and are not shifted | own check in R18 | closed |
| Control outputs after reset | never unknown | known after all 5 resets | own check in R18 | closed |
| Random-start probe (not a bench run) | workload passes from random start values | seeds 1 to 6 pass; seed 2 fails without the reset checks' guard | own check in R18 | closed |
| Kit's extra DRC rules and density (outside CI) | no marker but density | lane of release 1.4 (d5c5b399...): no marker in the maximum rule set, density short for want of fill; the top's last run was on release 1.2's GDS, no marker | R18; R15 | closed for the lane, the top not run again |
| RTL freeze | declared | 639fb8e; the lanes' reset stages (1a08053) and the clock gates (92bca3e, 29a748a), each after review; the reset checks' guard (0623247) is verification code | R08, R14, R15 | closed |

The 125 MHz grade, release 1.5 (17c087b) on release 1.4 (8f19619). Its
figures come from `make GRADE=125 signoff` (run records R19 and R18) and
the own checks on the grade's build.

| Target, 125 MHz grade | Limit or goal | Measured | Commit, run | State |
|---|---|---|---|---|
| `clk` period, both levels | <= 8.0 ns (goal of each grade configuration) | 8.0 ns, goals PASS at both levels | 8f19619, R18 | closed |
| Lane sign-off, whole | SIGNOFF PASS | SIGNOFF PASS, 29 checks, the ECO configuration in the patched copy | 17c087b, R19 | closed |
| Top sign-off, whole | SIGNOFF PASS | SIGNOFF OPEN as at 115 MHz: the frozen check and its five goals pending (`tool:`) | 17c087b, R19 | open (`tool:`) |
| Metal-only ECO | as at 115 MHz | lane: 0 cells added, removed, moved or resized, 4 nets rerouted, Via1 to Metal4 changed; top: DEF equal, GDS equal outside the lane (own check) | 17c087b, R19 | closed |
| ECO equivalence and changed paths | as at 115 MHz | final netlist equal to the patched RTL, release 1.4's unequal; changed paths setup +7.099 ns, hold +0.156 ns at worst | 17c087b, R19 | closed |
| `make GRADE=125 signoff` from a clean checkout | as at 115 MHz | release 1.4 as R18; ECO: lane SIGNOFF PASS (30 checks), top SIGNOFF OPEN (frozen and its goals); OWN CHECKS OPEN (38 pass; `top_route`, `flat_timing` and `eco_flat_timing` open as listed); 129 min | 17c087b, R19 | open (top frozen check, top route, flat budget) |
| `signoff run --release`, ECO configurations | SIGNOFF PASS at both levels | lane SIGNOFF PASS; top SIGNOFF FAIL on the frozen check and its goals alone | 17c087b, R19 | open (`tool:`) |
| Hand-off (`make GRADE=125 eco-handoff`) | both levels' views | 30 files and a manifest in `build/handoff_125_eco` | 17c087b, R19 | closed |
| Lane setup / hold, sign-off, slow / fast | >= 0 | +0.425 / +0.059 ns, as release 1.4 | 17c087b, R19 | closed |
| Top setup / hold, sign-off, slow / fast | >= 0 | +0.189 / +0.094 ns, with the new lane views, as release 1.4 | 17c087b, R19 | closed |
| Flat timing, both levels, extracted | >= 0 | with the ECO lane: func +0.188 / +0.066 ns, shift +1.474 / +0.065 ns; across the lane boundary +0.745 ns setup, as release 1.4 | 17c087b, own check in R19 | closed |
| Lane port budgets, set again at 8.0 ns | each side inside its share | top's side of `cam_stopped` 0.166 ns over its 60% (the path has 1.793 ns to spare); every other side inside, the least +0.197 ns; scan outputs' share now 81% (R18) | 8f19619, R18; the same with the ECO lane (17c087b, R19) | open (`own_125:flat_timing`, `own_125:eco_flat_timing`) |
| Edges: `gp_*` in 3.9 ns, `pix_*` out 4.35 ns, `pose_*` in 3.5 ns, ring 40% | met | in the top's sign-off port budgets | 8f19619, R18 | closed |
| Skew at port registers | <= 0.5 ns (func) | lane 0.097 ns, top 0.164 ns, slow | 8f19619, R18 | closed |
| Outline | strip <= 10,714,200 um2, 4:1 to 5:1 (goal) | 6,683.04 x 1,602.72 um, 4.17:1, 10,711,042 um2, as release 1.3 | 8f19619, R18 | closed |
| Lane outline and utilization | <= 1,543,200 um2 (goal); 52% at placement | 2,029.44 x 760 um, 1,542,374 um2 (826 um2 inside); 52.4% with the spares | 8f19619, R18 | closed, thin |
| Spare cells | as at 115 MHz | lane 440 in 30 clusters, 10 with a register, every cell within 185 um of a cluster and 1,181 um of a spare register; top 266 in 17 clusters, 14 with a register, within 580 um, channels within 1,077 um | 8f19619, R18 | closed |
| Top global route | no gcell over capacity | 1 overflow in the router's final table; detailed route clean | 8f19619, own check in R18 | open (`own_125:top_route`) |
| Static IR at the busy span's power, VDD / VSS | lane 1%, top 2%, sum 3% | VDD 0.027% + 0.286%, VSS 0.030% + 0.262% | 8f19619, R18 | closed |
| Static IR, VDDA | top straps 0.5%, all 2% | as at 115 MHz | own check in R18 | closed |
| Fetch round trip | <= 8 cycles | 6 at every lane, on release 1.4's RTL and on the patched RTL in the copy (`make eco-roundtrip`) | own checks in R18 and R19 | closed |
| Throughput, workload | <= 5 cycles per pixel | 4.40 | 8f19619, R18 | closed |
| Scan shift, every chain | one shift per flop | the lane's 2 chains alone; the top's 12 with the lanes in place; the spare registers outside the chains | own check in R18 | closed |
| Control outputs after reset | never unknown | known after all 5 resets, with `clk` at 8.695 ns (locked bench) on the same RTL | own check in R18 | closed |
| Coverage | 90% lines and branches | on the patched RTL: lane 97.4% / 95.0%; top 98.5% / 97.0% | 17c087b, R19 | closed |
| Mutants, lane / top | 26 of 30, 14 of 20 control | on the patched RTL: lane 28 of 30, 19 of 20; top 26 of 30, 16 of 20, the survivors of 115 MHz | 17c087b, R19 | closed |
| DRC, LVS, antennas | clean | sign-off's DRC, LVS and antenna checks pass at both levels; the stricter antenna deck passes on both GDS | 8f19619, R18 | closed |
| Power, busy span, typical corner | no goal at the grade | lane 19.12 mW, top with four lanes 95.45 mW, as release 1.4 | 17c087b, R19 | reported |
| Cells | lane about 17,000; top 15,000 | lane 30,519; top's own logic 14,658; spares counted apart | 8f19619, R18 | closed, as at 115 MHz |

### Weaknesses and checks not run

- The top's mutant check is one short: survivor 19's proof ran under the
  command's 20 s CPU limit at patience 10, although its help says that
  patience multiplies every tool's time-out; the pending row quotes both
  passages of the help. Our own proof of survivor 19 stands in (make
  gatun_rect-reorder-proof). At release 1.1 the count already rested on one
  proof that took 40 s of a 51 s limit (R12). So release 1.2 is not signed
  off at the top. The 125 MHz grade's top has the same draw, survivors and
  limits, and its own pending row.
- The power goals stand on the busy span with 0.8% (lane) and 1.1% (top)
  of margin at release 1.4. The lane's clock tree is what moves most
  between layouts: with the spare registers spread for reach it drew up to
  0.6 mW more, so the lane's spare registers stand only beside sinks that
  `clk` already reaches, and the west end of the lane is up to 1,215 um
  from one (R18). A pose stream during the points is not in the workload, so its
  cost is not in the figure; the pose broadcast, the ring-core bridge and
  the core registers are idle in the busy span (R15).
- The worst setup paths move by 0.1 to 0.25 ns between layouts that differ
  only by the spare cells or by one port budget: the camera model's gate
  enables from the `cfg_*` ports in the lane and the line cache's address
  paths in the top (R18). At 125 MHz the top has +0.189 ns.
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
- At the 125 MHz grade the lane's outline is 826 um2 inside its goal and
  its utilization with the spares 52.4%, 0.1 point under the band's top;
  flat timing finds the top's side of `cam_stopped` over its share
  (`own_125:flat_timing`), and since that run stops `make gatun_rect-flat`,
  the grade's other three flat runs were run apart (R18).
- The top's global route has one gcell over capacity at both grades, at an
  SRAM edge by the spine (115 MHz) and at the mouth of a lane channel
  (125 MHz), while detailed routing is clean (`own:top_route`,
  `own_125:top_route`). DR-2 stays thin.
- Release 1.5's ECO used one spare mux in each lane; the spare registers,
  the top's spares and the diode path have not been used in a layout that
  was kept (the diode path ran once as a probe, R19), and the spare
  registers' reset and data ties have been checked by the floorplan check,
  not in simulation.
- The sign-off's frozen check cannot judge the top of release 1.5, whose
  DEF is release 1.4's by design: it stops on a final DEF equal to its
  start and reads no database of the flow's schema, so it and the five
  goals it measures are pending (`tool:`), and our own DEF and GDS
  comparison stands in (R19).
- The new rule hides from the bench what an unconverged point's pixel used
  to show: control mutant 104 of the top, caught at release 1.4 only
  through such a pixel, now survives the patched bench and is caught by our
  own restart flag check in the patched copy (R19). Other faults seen only
  in those pixels would go the same way.
- The ECO's sign-off runs in the patched copy, where the lock check is not
  applicable; the repository's lock passes and CI checks it there. CI runs
  the ECO's function checks but none of its layout stages, which need
  release 1.4's routed lane.
- The new lane's timing views differ from release 1.4's by up to 0.61 ps
  (slow corner) although the change is internal; the cause, likely the
  database read back from the spliced DEF, was not traced (R19).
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
and spare cells, and runs the early sign-off at both levels. Of release
1.5's ECO it runs the checks of the patched copy (`make ci-eco`): the copy
built from the tracked files and the patches, the patched model's case files
and tests (`eco-cases`), the unconverged words of each run
(`eco-unconverged`), the port traces against release 1.4's RTL and their bad
inputs (`eco-port-trace`, `eco-port-trace-bad-input`), and the ECO lane
configuration's design and bench checks in the copy. The ECO's layout
stages need release 1.4's routed lane, which CI does not build, so CI runs
none of them, nor the ECO's equivalence proofs or sign-off.

`make signoff` rebuilds every level of release 1.4 from a clean checkout
to GDS, runs the whole sign-off on the lane and then on the top, then makes
release 1.5's ECO on them and runs its sign-off in the patched copy
(`make eco-signoff`: `signoff/rect_lane_eco.toml`, then
`signoff/gatun_rect_eco.toml`), and then the project's own checks
(`make own-checks`), which are held to `signoff/pending` (the
125 MHz grade's under keys of their own, `own_125:`): both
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
joins) on both GDS, first run on a bad input, on which it must fail;
and for the ECO: the patched copy's checks that CI runs (above), release
1.4's lane netlist proved unequal to the patched RTL and the ECO's final
netlist proved equal to it, the changed paths' timing before and after, the
stricter antenna deck on the new lane GDS, the top's DEF and GDS against
release 1.4's but for the lane (`gatun_rect-eco-frozen`, which stands in
for the sign-off's frozen check at the top, and its bad inputs), and flat
timing with the new lane.
`make eco-layout` makes the ECO alone (run record R19 describes its
stages), and `make eco-handoff` gathers its views into
`build/handoff_eco`.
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
