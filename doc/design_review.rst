Design review
=============

The plan was reviewed against the statement of work by reviewers who had no
part in it, working concrete cases through it. Each row is a fault they could
show, with the fix now in the plan or the interface document and the test or
run that covers it. Rows DR-13 to DR-18 come from a second review of the
plan, DR-19 to DR-21 from a review of the lanes' reset stages (run record
R08) before they were built, and DR-22 to DR-29 from a review of the plan's
power recovery section (run record R14) against the interface document and
the plan, after the gates were written and before the layouts were signed
off. Rows DR-30 to DR-33 are the hazards of release 1.5's metal-only ECO
(run record R19), listed before it was made. A cover named "bench run" is
one of the top testbench's runs; the run list is in the README.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A lane of 1,660 x 540 um holds 17,000 scan-flop cells only at 64 to
       66% utilization after the clock tree and repair.
     - serious
     - Lane sized from placed area: about 1,850 x 600 um, strip about
       6,100 x 1,280 um (4.8:1).
     - floorplan check on the placed lane; outline at RTL freeze
   * - DR-2
     - A 161 um spine with 60 um SRAM pair channels cannot carry the bank
       buses past SRAMs that block Metal1 to Metal4.
     - serious
     - Each facing pair is one row group and selects its four pixels in its
       own 80 um channel (32 bits out); spine of at least 300 um. As built,
       the pair channels are 160 um and the spine 340 um (run record R05),
       and the router holds no Metal5 tracks back, since no pin lies on
       Metal5 (run record R07).
     - top global route without overflow, with its congestion map
       (``make gatun_rect-route-check``, run record R07)
   * - DR-3
     - ``rst_n`` alone resets one side of the capture FIFO; the other keeps
       its pointer, so words are read twice or lost and frames shift.
     - serious
     - Either reset clears both FIFO sides, the packer and the row writer;
       words carry line and frame start; the writer drops words until a
       frame start.
     - bench runs with ``rst_n`` alone and ``cam_rst_n`` alone in mid-line
   * - DR-4
     - Line 2,044 needs sample 256, read as an old sample 0; a sample not
       yet sent is read from an old slot.
     - serious
     - Circular index with a full sample count; points wait for a later
       sample; writes into samples still needed are held off.
     - bench run across the table's wrap with late and early poses
   * - DR-5
     - A camera-model write lands between two iterations of a point; after
       ``rst_n`` alone the ring reads a stale copy; a ring reset fakes a
       handshake transfer.
     - serious
     - One core-domain copy, applied with no tag outstanding; handshake
       reset from either side; core reset restores defaults.
     - bench runs: model write under traffic, ``rst_n`` then ring read,
       ``ring_rst_n`` in mid-traffic
   * - DR-6
     - A ring reset clears trim and enable together, so trim can change
       while the PHY is still enabled; scan toggles them freely.
     - serious
     - Enable in its own register; trim clears two ring clocks later;
       ``test_mode`` holds the PHY enable pin at 0; the PHY model flags a
       trim change while enabled.
     - bench run ``ring_rst_n`` with the PHY enabled; scan shift simulation
   * - DR-7
     - Falling-edge capture flops at the end of a chain take the last rising
       flop's new bit in the same shift cycle.
     - serious
     - Falling-edge flops at the head of their chain.
     - scan shift simulation through every chain
   * - DR-8
     - One miss flag cannot tell lines not yet written from lines
       overwritten, so a lane either hangs or loses good points.
     - serious
     - Early requests are held until their lines are complete; late ones
       get a final miss; a camera stop turns held requests into misses.
     - bench run with points ahead of the writer, behind the window, and a
       PHY disable while requests are held
   * - DR-9
     - ``pose_ready`` as an AND of lane outputs reaches the north pin late
       and misses its 4.35 ns output budget.
     - serious
     - Every top port on a register beside its pins; skid buffers on the
       valid/ready interfaces.
     - top timing at placement and sign-off; flat timing
   * - DR-10
     - Column 0 needs word -1 and column 2,047 word 256; lines before the
       frame never arrive.
     - minor
     - Clamp lines and columns to the image; flag projections off the
       swath.
     - bench run with points at both edges and off the swath
   * - DR-11
     - Keeping the whole line being written out of the window leaves 15
       lines for 41% of each line time.
     - minor
     - The window check compares word addresses with the writer's.
     - bench run fetching the oldest line ahead of and behind the writer
   * - DR-12
     - The top's VDDA straps take the whole 2% drop, leaving none for the
       PHY.
     - minor
     - Top 0.5%, PHY 1.5%, stated in the PHY abstract's notes.
     - own IR and current density check on VDDA
   * - DR-13
     - ``cam_rst_n`` alone clears core-domain writer flops between clock
       edges while the arbiter and SRAM inputs keep running, so a half
       cleared line number or an address change at the clock edge can give
       a wrong pixel as good.
     - serious
     - A reset reaches another domain only as a synchronous clear, asserted
       and released through that domain's two-flop synchronizer; the same
       for ``ring_rst_n`` and ``rst_n`` across the ring handshake.
     - bench runs with each reset alone in mid-traffic; crossing check
   * - DR-14
     - A capture reset restarts the line count while lanes keep old poses,
       guesses and points, so old points fetch new-frame lines and new
       points read stale samples.
     - serious
     - A frame start is a strip restart: points not yet granted their fetch
       end as misses, lanes drop their pose samples and reset guesses; the
       strip's first line is ``8 * SAMPLE0`` and its first sample
       ``SAMPLE0``.
     - bench run with a strip restart while points are in flight
   * - DR-15
     - After a pause longer than 2,048 lines a guess reads an overwritten
       slot and converges exactly 2,048 lines early, then every later point
       misses.
     - serious
     - Full-width line and sample numbers (20 and 17 bits); an outdated
       guess is raised to the oldest held sample before the first read; a
       later estimate in an overwritten sample ends as a miss.
     - reference model; ``make gatun_rect-long-pause``, a bench of its own
       with a pause of 2,083 lines, since the sign-off bench's runs cannot
       take 2,048 camera lines
   * - DR-16
     - A point waiting for a pose sample when the camera stops never
       returns, so the reorder buffer and the dealer hang.
     - serious
     - The camera-stopped state goes to the lanes; a point waiting for a
       sample then ends with miss and stopped.
     - bench run with a camera stop while a point waits for its sample
   * - DR-17
     - A camera-model write waits forever under continuous traffic, because
       some tag is always outstanding.
     - serious
     - A pending camera-model write stops the dealer; the write is applied
       when the tags have drained, then dealing resumes.
     - bench run with a model write under continuous traffic
   * - DR-18
     - The initial guess from whichever point finished last makes results
       depend on stalls and on the phase of ``cam_clk``.
     - serious
     - Point ``k`` of a lane uses context ``k mod 4`` and takes its guess
       from point ``k - 4`` of that lane; the first guess after a reset or
       restart is the strip's first line.
     - bench workload checks every result bit for bit against the model
   * - DR-19
     - The lanes now leave a core reset one cycle after the top's core logic,
       and the interface document did not say so, nor that the top drives no
       ``strip_restart``, ``cam_stopped`` change or fetch return into a lane
       in reset, which the lane cannot refuse since these have no ready.
     - minor
     - Both stated in the interface document (Resets, and the lane's
       ports); the lane's constraint and sign-off comments name the stage.
     - the assertions of DR-21
   * - DR-20
     - The integration notes give the top's core chains without the four
       new stage flops, and the scan shift run, which reads the traced
       chains, would not notice.
     - minor
     - Chain lengths taken again from the new layout's trace.
     - ``make gatun_rect-scan`` on the new layout
   * - DR-21
     - No bench run sees the stage: a stage that releases the lanes before
       the core (its register loaded with 1) passes every run.
     - minor
     - Assertions in the top: no lane leaves reset while the core is in it,
       each lane's reset follows the core's by one cycle, and no point, pose
       word, restart or fetch return reaches a lane in reset.
     - every bench run; with the register loaded with 1, all 12 runs fail
       on the assertion
   * - DR-22
     - The top's gate enables that start at lane ports were not budgeted: the
       arbiter's request gates take ``fetch_req_valid`` and the reorder
       buffer's landing gates ``res_valid`` after a wire across the strip,
       and the gate's latch closes about 0.7 ns before the flops' edge, so
       the top's side of ``fetch_req_*`` could go over its 70% share.
     - serious
     - The plan names these enables. The top's sign-off times them at the
       latch (request gates +4.06 ns at worst, landing gates +4.80 ns, the
       worst path starting at the arbiter's own ready register), and flat
       timing holds both sides of every lane port to their shares.
     - top sign-off slack at the gates (R14); ``make gatun_rect-flat``
   * - DR-23
     - The shares and the power figures come from the whole workload run,
       109,530 cycles, of which the points occupy about 8,250; inside the
       busy span the multipliers' gates are open in nearly every cycle, so
       the recovery there is much smaller than the run average says.
     - serious
     - The plan says which cycles the check prices. R14 gave the power over
       the busy span as well (activity from 880,551 to 952,285 ns): the lane
       22.23 to 17.18 mW and the top's own cells 11.85 to 8.63 mW, against
       11.95 to 4.12 and 8.80 to 5.11 mW over the whole run. Since release
       1.2 both levels' settings give the power check that window, as the
       workload run prints it, and the goals stand on it (17.78 and
       89.2 mW); the whole run is a row of its own (R15).
     - sign-off power check over the busy span; ``make power-whole-run``
       (R15)
   * - DR-24
     - The pose pin register's enable starts at ``pose_valid``, whose budget
       is 75% of the period, not half as the plan said.
     - minor
     - Plan corrected; the lane's sign-off gives that enable +0.650 ns at
       the slow corner (the camera model's, +0.448 ns, is the lane's worst
       setup path).
     - lane sign-off slack (R14)
   * - DR-25
     - The plan said no group has fewer than 16 flops; the line cache's pair
       stage has 10.
     - minor
     - Plan corrected: no group has fewer than ten.
     - none needed
   * - DR-26
     - Counts did not add up: 630 top flops, not 628; 20 new lane gates, not
       21; the top's 835 ungated flops of the release 1.1 table could not be
       reproduced (828 on the core clock).
     - minor
     - Plan corrected from R13.
     - none needed
   * - DR-27
     - The plan's floorplan as built, lane area and RTL freeze still gave the
       release 1.1 outline and said that the lane's RTL had not changed.
     - minor
     - Sections updated to the gated lane (2,021.28 um, strip 6,666.72 um)
       and the second RTL change after freeze.
     - ``make gatun_rect-check``, which prints the outline
   * - DR-28
     - The pose broadcast's enable read as "sample complete" while its two
       table bits change at each word; the multipliers' operands are no
       longer zero between issues.
     - minor
     - Plan reworded; the RTL was already exact.
     - clock enable monitor over every bench run
   * - DR-29
     - The grant word's enable is the end of the window check and round-robin
       cone, near the SRAM address paths, and feeds a latch that closes
       early.
     - minor
     - Timed at the latch by the top's sign-off: +1.59 ns.
     - top sign-off slack (R14)
   * - DR-30
     - The bench files are locked at release 1.4's rule: run against the
       changed result, every unconverged point's word mismatches, and the
       long-pause bench counts each unconverged point after the pause as a
       miss and fails.
     - serious
     - The test patch regenerates the expected words from the patched model
       and counts only misses with bit 9 clear; it applies only in the
       patched copy, whose bench reads its own case files, and the locked
       files stay release 1.4's.
     - the ECO configurations' bench check in the copy (twelve runs), the
       long-pause bench there, ``make eco-cases`` (R19)
   * - DR-31
     - A rerouted net can break an antenna rule, and the usual repair
       inserts a diode cell, which a metal-only change may not.
     - moderate
     - The route stage fails on an antenna violation; the net is then named
       in ``ECO_DIODE_NETS`` and the connect stage joins the nearest
       cluster's spare diode by metal. The stage fails if the cell count
       changes.
     - the router's antenna check in the ECO's route stage (no violation
       at either grade), the sign-off's antenna check and the stricter
       deck on the new lane GDS, the diode probe (R19)
   * - DR-32
     - The router moves neighbours and clock trunks of the nets it is given,
       and a held wire drawn inexactly in the scratch DEF hides real
       markers.
     - serious
     - The scratch session holds every other signal net as a special net
       with its exact shapes, and only the touched nets are spliced back;
       the route stage fails on a marker in the router's report.
     - the lane's ``[frozen]`` check (base layers, clock tree, Via4 and
       above) and ``nets_rerouted`` at most 4, the GDS XOR against release
       1.4's (six layers, only near the change), the planted off-grid path
       (R19)
   * - DR-33
     - The top's stamped stages read the lane's views: rebuilt from the new
       views they would synthesize and lay out the top anew.
     - serious
     - The top keeps release 1.4's database; only its GDS merge and timing
       views take the new lane, by targets of their own, and its ECO
       configuration times it with the new lane views.
     - ``make gatun_rect-eco-frozen`` (the top's DEF byte for byte, its GDS
       outside the lane) and the top's ECO sign-off (R19)

The 1,480 um strip
------------------

Three reviewers who had no part in the derivative's plan read the
specification and the plan's section on the 1,480 um strip, each in one
area (outline, area and lane pins; the top's center and the spare cells'
reach; timing across the lane boundary, the power grid and the power
goals), before any of the derivative's layout was made. Their faults and
the fixes follow. They recomputed and found sound the strip's height (182
rows, 1,470.42 um), the lane's width (4,589 sites, 2,209.44 um), the
strip's outline and aspect (7,043.04 x 1,470.42 um, 4.79:1), the column
middle (345.06 um), the unchanged distance from every lane pin to the
spine, the fetch round trip, and the grid's drop estimate (about 0.27% of
the top's 2%).

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-34
     - The lane is sized to 52% from the function's cells. With the about
       30 spare clusters (4,206 um2) it places at 52.28%, and a core sized
       to 52% with them (4,614 sites, 2,221.44 x 694.8 um) is 257 um2 over
       the specification's lane outline. No row count from 181 to 184
       meets both.
     - serious
     - None to the outline. The floorplan sizes the core from the
       function's cells, as in release 1.4, and the floorplan check holds
       the placed lane, spare cells included, between 51.0% and 52.5%;
       release 1.4's lane placed at 52.2%.
     - the lane's floorplan check (utilization) and the die area goal of
       the derivative's lane configuration (R20)
   * - DR-35
     - The channel between the west lanes is 2,209.44 um long, so a cell at
       its middle is 1,104.72 um from either end and 1,204.72 um from the
       nearest cluster allowed 100 um off its ends. The step's channel
       radius of 1,080 um (1,250 less 150 and 20) reaches no such cell, and
       the check's 1,250 um keeps 25 um of margin.
     - moderate
     - The derivative's channel reach is 1,400 um (1,104.72 + 100 + 20 + 20
       + 150 = 1,394.72 um), so the step's radius is 1,230 um. The step
       reports any channel cell that it cannot reach, and the check fails
       on one beyond 1,400 um.
     - the top's floorplan check (spare distance, channel cells) on the
       derivative (R20)
   * - DR-36
     - The plan's figures come from the released netlist, and the patched
       netlist has one gate more; a clock gate more would add a site and
       move the lane to 2,209.92 um and the center by 188.64 um.
     - minor
     - The floorplans compute the outline and the columns' places from the
       netlist and the views as built; the plan says so and R20 gives the
       figures as built.
     - the floorplan logs and checks (R20)
   * - DR-37
     - The lane has 432 signal pins, not 434, so the pitch is 1.562 um.
     - minor
     - Corrected in the plan.
     - the lane's floorplan check (pins)
   * - DR-38
     - A rule that both long edges of an SRAM column keep half of a gcell's
       15 tracks cannot be met: the two cut gcells share 7.52 um, and the
       best split is 8 and 7 tracks.
     - moderate
     - The rule is a width: every gcell cut by an SRAM's edge keeps at least
       3.6 um open beside it (7 or 8 of its 15 vertical tracks). The
       columns move by less than a gcell, toward the spine.
     - the top's floorplan check (SRAM edges) and the derivative's global
       route (R20)
   * - DR-39
     - The rule covered the columns' long edges only, but the north pairs'
       lower edge at y = 907.74 um leaves the gcell row below it 0.54 um,
       one of its 17 Metal3 tracks, along both columns, where lane 0's buses
       enter the column's middle.
     - minor
     - The rule holds for every edge of every line-cache SRAM. The pairs
       move up or down by less than a gcell as well.
     - the top's floorplan check (SRAM edges) and the derivative's global
       route (R20)
   * - DR-40
     - The plan gives no estimate of the longer lane's power against its
       goal of 17.78 mW. Release 1.4's lane had 0.8% of margin, 0.035 mW of
       extra clock tree once put it over (R18), and the top's goal takes
       four times any excess of the lane.
     - moderate
     - The lane's busy-span power is priced by its own sign-off before the
       top is built, and the figure and margin go into R20. The reserve, if
       it falls short, is fewer spare registers away from a leaf of the
       tree.
     - the power goals of the derivative's lane and top configurations
       (R20)
   * - DR-41
     - Setting the lane's budgets again after flat timing needs a second
       lane build, and a lane 0.52% under its outline goal has little room
       for the cells that new budgets add (up to 1% in R08).
     - moderate
     - The derivative keeps the 115 MHz budgets, fixed before the lane was
       built: every lane pin stays 924.5 um from the spine and each
       vertical leg is shorter than before. A share that flat timing
       disputes is mended on the top's side.
     - flat timing of the derivative and the sign-off's budget checks at
       both levels (R20)
