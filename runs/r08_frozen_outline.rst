R08: closure at the frozen outline, with a reset stage for each lane
====================================================================

At RTL freeze the limits took the outline as goals: a lane of at most
1,543,200 um2 (2,030.40 x 760 um, 52% at placement) and a strip of at most
10,714,200 um2 (6,684.96 x 1,602.72 um, 4.17:1). This record covers the move
to that outline, the reset stage that took the lanes' reset off the top's
worst path, the global route at the narrower strip, the lane budgets that
flat timing called for, and the sign-off of both levels. Every layout run
used eight threads.

Outline
-------

The lane's width was sized from the scan netlist plus 15% for repair and the
clock tree, which left the placed lane at 49.0%. Placement's repair was seen
to add 6.47% (605,135 um2 of placed cells against 568,334 um2 at the
floorplan, R06), so the floorplan now grows the netlist by that figure. The
floorplan check's band went from ten points below the target to one point
below and half a point above. It fails on the placed lane with a target of
54% or 51%::

    FAIL utilization: 52.0% of a 1522253 um2 core (target 54%), die 2030.40 x 760.00 um
         52.0% is under 53%: the outline is too large
    FAIL utilization: 52.0% of a 1522253 um2 core (target 51%), die 2030.40 x 760.00 um
         52.0% is over the target of 51%: the outline is too small

Synthesis now names the lane's array bits as the RTL check reads them (R09),
which took 139 cells and 1,624 um2 off the scan netlist, and meets the
final port budgets below, which took another 111 cells and 757 um2 off, so
the lane came out 6.72 um narrower than the goal's 2,030.40 um.

.. list-table::
   :header-rows: 1

   * - Level
     - Before (R07)
     - After
   * - ``rect_lane``
     - 2,154.24 x 760 um, 49.0% placed, 30,580 cells
     - 2,023.68 x 760 um (1,537,997 um2), 52.0% placed, 30,330 cells
   * - ``gatun_rect``
     - 6,932.64 x 1,602.72 um (4.33:1)
     - 6,671.52 x 1,602.72 um (10,692,578 um2, 4.16:1)

The PHY column, the center (2,188.96 um with its 340 um spine, 140 um
corridors and 160 um pair channels) and the 40 um lane channels kept the
plan's sizes.

Reset stages
------------

In R07 the top's worst setup path at sign-off (+0.051 ns) ran from the core
reset synchronizer to ``u_lane3/rst_n`` through 28 buffers that repair had
strung along the reset tree. The top now has a register for each lane's
reset beside that lane's ``rst_n`` pin (``rtl/reset_stage.sv``): the port
``rst_n`` clears it at once, and it takes the synchronizer's output one
clock later, so the long wire is a path between registers. The layout fences
each stage's register and multiplexer in a 20 um box 10 um out from the pin,
and the fence check holds them there.

The change was reviewed before it was built, by a review that had no part in
it, with the cases each reset alone in mid-traffic, the first access after
release at every port, test mode and scan, and the lanes' reset latency
against the top's. It ran the bench's reset runs and the four-state check on
a copy with the change, a probe of every lane port in the cycle where the
top runs and the lanes are held, and the crossings check on an edited copy
of the top. It found no fault in the logic, and three minor faults, now
DR-19 to DR-21: the interface document did not state the lanes' later
release, the integration notes' chain lengths would go stale, and no test
could see the stage. Assertions in the top now hold the lanes' release to
the core's plus one cycle and keep points, pose words, restarts and fetch
returns away from a lane in reset. With the stage's register loaded with 1,
all 12 bench runs fail on them::

    fail run/test=core_reset: %Error: gatun_rect.sv:446: Assertion failed in
        gatun_rect_tb.dut.g_reset_check[0].lane_reset_with_core: 'assert' failed.

With the stages, the bench's workload took 8,250 cycles for its points
against 8,281 before (4.40 against 4.41 cycles per pixel); every result is
still exact.

Global route at the narrower strip
----------------------------------

The narrower lanes move the corridors and the lane channel's ends, and the
global route came back with gcells over the router's adjusted capacity.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Gcells over, final global route
     - Kept
   * - a
     - new outline, before the reset stages
     - 1, vertical, at (3708.0, 1224.0) um, at the corner of the north-east
       pair's lower SRAM
     - no
   * - b
     - run a with the reset stages
     - 1, horizontal, at (3700.8, 367.2) um, where the south-east pair
       channel opens into the spine; setup +0.457 ns
     - no
   * - c
     - run b without non-default rules on the clock tree's upper half
     - 2 (the same gcell and one at a lane corner)
     - no
   * - d
     - run b with the lanes' pin and channel edges, the columns' spine
       edges and the SRAMs' pin edges moved onto the router's 7.2 um gcell
       lines
     - 3; the lane channel closes to 36 um and the corridors to 130 um
     - no
   * - e
     - run b with a fifth of Metal2 and Metal3 held back for pin access,
       not 30%
     - 0, and 0 before repair
     - yes

Every gcell over capacity in runs a to d was one track over the router's
count after its layer adjustments, and the router found free tracks on each
(``GRT-9010 ... all have free tracks``). Run c tested whether the clock
tree's wider spacing filled the spine ends (seven of the 21 wires in run
b's gcell were clock nets); it did not help. Run d tested whether gcells
that a macro covers in part lose tracks at the pin edges, where five of the
eleven gcells over capacity since R05 lay; it made things worse, because the
lane channel and the corridors lost width to the grid. Run e changes the
router's count, not the layout. The kit's own flow holds 5% of each layer
back; the 30% that we held on Metal2 and Metal3 came with the first top
route (b7f114e) and was never measured, and every detailed route since R05
finished without a marker. Run e keeps four times the kit's reserve.

The margin stays thin. The route check now also prints the router's
tightest area, which for the kept layout is 116% of what detailed routing
can fill, over a 28.8 um square at a lane corner. The detailed route has no
markers and no wiring faults.

Lane budgets
------------

Flat timing of R07's top with the new lane split every lane interface at
the pin against half the period on each side. The top's side was over its
half on the buses and controls it sends to all four lanes and on the fetch
request (setup, slow corner):

.. list-table::
   :header-rows: 1

   * - Interface
     - Lane side at 50%
     - Top side at 50%
     - Top's share now
   * - ``pose_*`` in
     - +2.717
     - -0.888
     - 65%, then 75%
   * - ``cfg_*`` in
     - +2.242
     - -1.072
     - 70%
   * - ``cam_stopped`` in
     - +2.978
     - -0.135
     - 60%
   * - ``strip_restart`` in
     - +3.085
     - +0.532
     - 60%
   * - ``fetch_req_*`` out
     - +3.439
     - -0.140
     - 60%, then 70%
   * - ``fetch_rsp_*`` in
     - +2.678
     - +0.252
     - 50%, then 60%
   * - ``scan_*`` in, out
     - +3.095, +2.707
     - -1.044, -1.414
     - 70%
   * - ``rst_n`` in
     - +1.614
     - -1.088 (R07's reset chain)
     - 50%

The first shares came from R07's top. On the new layout, flat timing found
the top's side still over its new share on the pose bus (-0.434 ns at 65%)
and the fetch request (-0.455 ns at 60%), and over half on the fetch return
(-0.176 ns), with the lane's side at +1.601, +2.260 and +2.769 ns, so these
three moved again. No check held the top to its share, since each level's
sign-off sees only its own side. The lane's functional constraints now give the top these
shares, and flat timing splits each interface at them and fails when the
top's side is over its share; on R07's top it fails on the reset::

    flat_timing: the top's side of lane ports is over its share: rst_n input -1.088 ns

Sign-off
--------

Both levels were run whole twice, each time lane first and then top, with
``--record``. The first round ran on the layouts that ``make`` built from
commit 3b7fc7a, the second on those of 74c42fc, after the second budget
change and with the antenna repair stage below. The lane passed both times;
the second run gave SIGNOFF PASS with 29 checks, setup +0.939 ns at the slow
corner and hold +0.073 ns at the fast one, 30,330 cells at synthesis, and a
die of 1.538 mm2 against the goal's 1.543 mm2. In the first round the top
failed two checks, which we took by class.

Antenna. One net broke a rule::

    fail nets: 1 nets break an antenna rule: net5638 on Metal4 at u_lane3/pose_data[7]
        (ratio 350.63, at most 200.00)

The net is a pose data bit from the spine to lane 3. Its guard diode, 11 um
from the lane's pin, was joined to the net only through a Metal5 jumper,
while 310 um of Metal4 along the lane's edge reached the pin directly. The
router's own antenna check credits the diode at every layer and found
nothing; OpenROAD's check, which the sign-off runs, credits it only from
Metal5 up. The fix is a stage of its own after the detailed route
(``flow/gatun_rect/antenna_eco.tcl``): OpenROAD's check on the routed DEF
lists the nets, the stage adds a diode at each of their gates and routes
them again, and the same check on the result must find none. It added one
diode; the check then found no net, and the sign-off's antenna check
passed. Timing did not move (setup +0.408 ns, hold +0.077 ns in the flow's
global-route parasitics before and after).

Mutants. 25 of 30 drawn mutants were caught against the 26 that the check
asks for. The five survivors change no port in functional operation:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no bench run sees it
   * - 25
     - the point queue moves its waiting point a cycle later
     - proved equal at the queue's outputs (R10)
   * - 29
     - ``pair_miss`` not reset
     - reloaded at every edge and read only with ``pair_valid`` (R10)
   * - 31
     - ``test_mode`` inverted in lane 0's reset stage
     - in functional mode the lane then takes the raw reset, released
       three cycles early while the top holds it idle; it shows in scan
       shift only
   * - 32
     - ``frame_valid_before`` not reset
     - reloaded at the falling edge after the reset lifts (R10)
   * - 33
     - the test clock input of the capture clock mux held at 0
     - shows in scan mode only (R10, there numbered 32)

Mutant 31 is new with the reset stages, and it is what takes the top one
under the bar (R07 passed at 26 of 30 with the other four). Three attempts
did not change the count. The assertions of DR-21 catch a wrong release in
every bench run, but the mutant check reads the RTL without assertions. The
sign-off settings had put ``patience`` among the variables, where the
command does not read it, so the top's tools ran with their plain
time-outs; with it at the top level the check still decided none of the
five. (This record first said that the proofs then ran three times as long.
They did not: R12 shows that their CPU limit stays at 20 s at any
patience.) The scan shift check on the routed
netlist does catch 31: with lane 0's stage multiplexer swapped in a copy of
the final netlist, both of lane 0's chains fail::

    scan: chain 0 (2554 flops in the netlist, -1 shift cycles measured): scan_out stays at 0 from shift cycle 624
    scan: chain 1 (2554 flops in the netlist, -1 shift cycles measured): scan_out stays at 0 from shift cycle 624

and the other ten chains pass. The check is listed in ``signoff/pending``
as ``gatun_rect:mutants:all``, with this figure and cause.

.. list-table::
   :header-rows: 1

   * - Top, sign-off
     - R07 (9efcd90)
     - 3b7fc7a
     - 74c42fc
   * - verdict
     - SIGNOFF PASS
     - FAIL: antenna, mutants
     - OPEN: mutants (pending)
   * - setup, slow corner
     - +0.051 ns
     - +0.358 ns
     - +0.816 ns
   * - hold, fast corner
     - +0.067 ns
     - +0.073 ns
     - +0.083 ns
   * - die
     - 11.111 mm2
     - 10.700 mm2
     - 10.693 mm2 (goal 10.714)
   * - antenna
     - pass
     - 1 net
     - pass, after the repair stage
   * - mutants, all
     - 26 of 30
     - 25 of 30
     - 25 of 30

The reset paths have left the worst list. In R07 the worst setup path ran
from the core reset synchronizer to ``u_lane3/rst_n`` (+0.051 ns). At 74c42fc
the worst paths at the slow corner are a line-cache SRAM's read data into
its bank register (``g_pair[2].u_pair.u_even`` to ``bank_data[57]``,
+0.816 ns) and the arbiter's line number into the SRAMs' address pins
(+0.823 and +0.828 ns). The worst path from the core reset synchronizer now
ends at the row writer's synchronizer with +1.696 ns, and the reset port
reaches the lanes' stage registers well inside its one-period limit.

Flat timing of the two levels of 74c42fc (``make gatun_rect-flat``) meets
every path, with every lane interface inside both of its shares, and the
project's own checks pass there, apart from the restart window: with the
reset stages the restart case no longer put a fetch request in the cycle
in which a lane acts on the restart. Gaps of 34 to 42 PHY cycles all
missed, 19 and 20 land (lanes 0 and 1), and the case now waits 20 cycles.

From a clean checkout
---------------------

``make signoff`` in a fresh clone of 9affc5b rebuilt both levels to GDS with
the same checksums as the layouts above (lane ``1e75fc2a...``, top
``89e75f25...``), and gave::

    SIGNOFF PASS rect_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF OPEN gatun_rect (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults

with the record check passing at both levels, and ``OWN CHECKS PASS`` for all
17 own checks, in 55 minutes on 15 cores. In the same
clone ``make handoff`` gathered 30 files and a manifest in 13 s, and
``signoff run --release`` gave SIGNOFF PASS for the lane and
SIGNOFF FAIL for the top, on the mutant check alone, since a release
allows nothing open. CI (``.ci/run`` with an empty HOME) passed on a
clone of 058b958 in 12.8 minutes on a loaded machine.

Not run or not met
------------------

- The global route's margin is the router's count at a fifth held back, and
  the tightest 28.8 um square is over what detailed routing can fill by the
  router's estimate; only the detailed route shows that the tracks suffice.
- The lane is 2,023.68 um wide, 6.72 um under the goal's 2,030.40 um, since
  the goal was set from the netlist before the naming change of R09 and the
  final budgets.
