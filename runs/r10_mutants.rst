R10: the surviving mutants and the restart case
===============================================

R06 left five mutants surviving the sign-off mutant check, each answered
only by an argument: top mutants 25, 29, 31 and 32, and lane mutant 96. The
proof behind top 25 was a scratch run, and the restart bench case could
stop reaching the case it was built for without failing. We now have a
committed proof for 25, a lane bench that kills 96, the scan shift check
named for 32, and a check that holds the restart case to its window. Top
mutants 29 and 31 stay listed with their arguments.

The numbers here are those of the draw on the RTL of R07. The lanes' reset
stages of R08 added a mutant to the draw, and the same survivors then carry
the numbers 25, 29, 32 (``frame_valid_before``) and 33 (the capture clock
mux), beside the new 31 (R08).

How the sign-off applies a mutant
---------------------------------

The sign-off reads the RTL with Yosys, draws mutants from the text of each
expression, and writes every drawn mutant into one netlist, each behind its
own bit of a select vector that the plusarg ``+signoff_mutant=N`` sets. Top
mutant 25 is held there as::

    assign _04088_ = _04087_ || _10333_;
    assign _10333_ = _04158_ & ~(_10472_[25]);

that is, the operand ``head_pop`` of ``count != 2'd2 || head_pop`` in lane 1's
point queue, held at 0. The name in its description,
``u_lane1.u_newton.head_pop``, is the name of the net that the Newton engine
drives. Top mutant 32 is ``assign _10341_ = clk & ~(_10472_[32])`` on pin
``A1`` of ``u_cam_clk_mux.u_cell``, so the description's
``u_image_store.u_cache.g_pair[0].u_pair.u_bank_gate.clk`` is again only the
core clock's net name.

Top mutant 25
-------------

With the mutant, a point waiting in the pin registers moves into the queue
one cycle after an entry is popped, instead of in the same cycle.
``scripts/mutant_proof.py`` makes the same change: it finds the expression
by its text in ``rtl/lane_point_queue.sv`` (and fails unless it stands there
exactly once), puts ``1'b0`` in place of the operand, and proves a miter of
the queue and its mutated copy (``tb/point_queue_miter.sv``) with
SymbiYosys's ``abc pdr`` engine. That engine is an unbounded induction that
finds its own strengthening invariant, so the proof holds no hand-written
invariant that a later RTL edit could break. Both copies start in reset, the
reset may return at any time, and the miter compares ``pt_ready`` and
``head_valid`` in every cycle and the head's point, tag and stop flag while
the head is valid, since the Newton engine reads them only in the cycle that
pops the head. The register banks' clock gates are modelled as load
enables.

``make rect_lane-queue-proof`` proves the mutant in 6 s::

    mutant_proof: rtl/lane_point_queue.sv:58: 'count != 2'd2 || head_pop' becomes 'count != 2'd2 || 1'b0'
    mutant_proof: outputs equal in every reachable state, proved in 6 s

The bad input, ``tests/cases/point_queue_proof/observable.json``, takes the
restart out of a waiting point's stop flag (``holding_stop || restart``).
The proof fails on it in 1 s with a counterexample on the head's stop flag,
which is what ``make queue-proof-bad-input`` expects::

    Assert failed in point_queue_miter: point_queue_miter.sv:73.7-73.44
    mutant_proof: the mutant changes an output, counterexample in build/checks/point_queue_proof/observable/proof

Lane mutant 96
--------------

With ``!res_valid`` stuck at 0, the lane loads its result port register only
while ``res_ready`` is high, so ``res_valid`` waits for ``res_ready``. The
top's reorder buffer holds ``res_ready`` high outside reset, so the top's
bench cannot see this. The lane alone can, and the interface document now
says that ``res_valid`` rises whether ``res_ready`` is high or not, so that a
sink may wait for it. ``tb/lane_result_tb.sv`` runs the lane alone with the
camera stopped and no pose sample, so three points end stopped without a
fetch, and its sink raises ``res_ready`` only after ``res_valid`` has been
high for a cycle. It runs in under a second (``make rect_lane-result``) and
is listed as an extra bench in ``signoff/rect_lane.toml``. On a copy of the
lane with the mutant it fails::

    BENCH FAIL: no result after 5001 cycles with res_ready low, 0 of 3 answered

The lane's mutant check then caught the mutant in its run::

    96,control,caught,lane_result_tb.test=result_sink,"rtl/lane_result.sv:37: '!res_valid' stuck at 0, ..."
    PASS  mutants      2 of 2 items passed, 214 s
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

An extra bench does not count at a release, so there the lane's control
draw stays at 19 of 20.

Top mutant 32
-------------

The mutant holds the test clock input of the capture clock mux at 0, so in
``test_mode`` the capture domain gets no clock. The sign-off's bench never
raises ``test_mode``, and its rule that sets aside a mutant seen only in scan
mode covers a clock gate's test pin, not a clock mux. The scan shift check
does see it. We tied ``A1`` of ``u_cam_clk_mux.u_cell`` to 0 in a copy of the
routed top netlist and ran ``make gatun_rect-scan`` on it with the routed
lane. Chain 8, whose flops are all clocked through that mux, failed and
every other chain passed::

    scan: chain 8 (629 flops in the netlist, -1 shift cycles measured): scan_out stays unknown
    11 passed, 1 failed

The same run on the unchanged netlist passed all 12 chains. The scan shift
check is therefore the check that catches this fault on the netlist.

Top mutants 29 and 31
---------------------

Both take the reset off a register that reloads from a reset register at
every edge of its own clock, so they stay listed with these arguments:

- 29 (``pair_miss`` not reset): ``pair_miss`` takes ``bank_miss`` at every
  ``clk`` edge, and ``bank_miss`` is reset. The core's reset synchronizer
  releases only after two ``clk`` edges, so ``pair_miss`` is 0 before the
  core leaves reset, as in the original.
- 31 (``frame_valid_before`` not reset): the capture reset is released at a
  rising edge of ``cam_clk``, and the flop reloads from ``frame_valid`` at
  the next falling edge, before the packer and the FIFO's write side take
  their first rising edge out of reset. Between the release and that falling
  edge the two copies differ, but nothing samples the flop then.

No port sees either mutant, so none of our checks would catch them on a
netlist. The reset four-state check, run on the top RTL with each mutant
written in, passed as expected (5 of 5 resets).

Restart case
------------

The restart case of the top's bench places the strip restart with a gap of
39 PHY cycles before the second frame, so that requests move in the cycle in
which the lanes act on the restart. The sign-off's bench may not look inside
the design, so the window is checked by a monitor bound into every lane
(``tb/restart_window_monitor.sv``). ``make gatun_rect-restart-window`` runs
the restart case with it, and fails unless some lane's fetch request moves
in the cycle after that lane sees ``strip_restart``. The bench now reads the
gap from ``+restart_gap``, with 39 as before.

.. list-table::
   :header-rows: 1

   * - Gap, PHY cycles
     - Bench
     - Restart window check
   * - 39 (the case)
     - pass, 6 of 24 points in flight stopped
     - pass, lanes 0 to 2 at cycle 13,589
   * - 30
     - pass, 8 of 24 stopped
     - fail: no request moved as a lane acted on the restart
   * - 45
     - fail, 0 of 24 stopped
     - fail, as at 30

At 30 the bench alone would have passed while missing the case. The check
takes 2 s and is among ``make own-checks``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - R06
     - Now
   * - top 25
     - survives, scratch proof
     - survives, proved by ``rect_lane-queue-proof``
   * - top 29
     - survives, argument
     - survives, argument
   * - top 31
     - survives, argument
     - survives, argument
   * - top 32
     - survives, argument
     - survives, caught by the scan shift check on the netlist
   * - lane 96
     - survives, argument
     - killed by the lane's extra bench

The top's bench took 22 s in the sign-off's bench check with the new
plusarg, and its restart run printed the same lines as before. The lane's
bench check is unchanged at 20 s, since the extra bench runs only in the
mutant check.

Not checked
-----------

The top's mutant check, run again on this branch, passed in 810 s with
survivors 25, 29, 31 and 32 as before. Its control draw came out differently
from R07's on the same RTL, and one new survivor is open: control mutant 94
(``out_take`` inverted in ``!out_valid || out_take``, in the logic of lane 1's
``u_divider.out_stop``). No test or argument for it was written. The lane's
extra bench was not run on the netlists. The scan fault for mutant 32 was written by hand into a
copy of the netlist, and no make target repeats it. The new checks do not
depend on how many cycles the lanes take to leave reset: the lane bench
offers its points when ``pt_ready`` rises, the monitor reads no reset, and
the proof drives its own reset.
