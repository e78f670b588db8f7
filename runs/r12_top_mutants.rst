R12: the top's mutant check, attempt by attempt
===============================================

Release 1.0 left the top's sign-off open on its mutant check alone: the
bench caught 25 of the 30 mutants drawn over all modules, against the 26
that the check asks for. The survivors were 25 (lane 1's point queue), 29
(``pair_miss`` not reset), 31 (the test-mode multiplexer of a lane's reset
stage), 32 (``frame_valid_before`` not reset) and 33 (the test input of the
capture clock mux). This record lists every attempt to move that count,
from R08 on, with its figure.

.. list-table::
   :header-rows: 1
   :widths: 5 45 15 35

   * - Step
     - Attempt
     - Where
     - Result
   * - 1
     - DR-21's assertions in the top RTL, which fail on a lane reset released
       at the wrong edge
     - R08
     - 25 of 30. The check reads the RTL without assertions.
   * - 2
     - ``patience`` moved to the top level of the settings, where the command
       reads it
     - R08
     - 25 of 30. R08 says that the proofs then ran three times as long.
       That was wrong, as step 4 shows.
   * - 3
     - the scan shift check on copies of the routed netlist with mutant 31
       or 33 written in
     - R08, R10
     - lane 0's two chains fail for 31, and chain 8 fails for 33. This is an
       own check, so the count does not move.
   * - 4
     - the mutant check alone at ``patience = 10``
     - this record
     - 25 of 30, the same survivors
   * - 5
     - each undecided proof of the check run by hand with no time limit
     - this record
     - 31, 32 and 33 not equivalent in under 3 min each; 25 and 29 undecided
       after 49 min each
   * - 6
     - a test-mode case in the ring run, checking the first point after the
       core reset
     - this record
     - 24 of 30. Mutant 31 survived, because it sits on lane 2's stage and
       not on lane 0's, and mutant 26's proof was cut off (step 7).
   * - 7
     - ``patience = 10`` in the committed settings
     - this record
     - mutant 26 proved equal again, in the run of step 8
   * - 8
     - the test-mode case extended to every lane and context
     - this record
     - 26 of 30: mutant 31 caught by the ring run; the check passes

The command's proofs
--------------------

For each survivor the check writes a miter of the design with and without
the mutant and gives it to ABC with a CPU limit. In the check of release
1.0 (patience 3) and in step 4 (patience 10) the command lines were the
same::

    prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof25.blif; strash; miter proof.aig; ...
        dprove -r -m -j -F 2 -V 0 -A 8 -E 500'

The logs of the undecided proofs (25, 29, 31, 32 and 33) are empty: ABC
prints its verdict only at the end, and each run was stopped at 20 s of CPU
time. The step before them, whose logs are named ``spread``, ran ``pdr``
with ``prlimit --cpu=51`` at both settings. Patience therefore does not
raise these limits, although the command's help says that it multiplies
every tool's time-out. Something else does depend on it. Step 6 ran at
patience 3 while four of the hand-run proofs below loaded the machine, and
the ``pdr`` run of mutant 26, which had proved its property in 40 s at
patience 10, stopped after 24 s, under its CPU limit::

    4 : 0 261 336 376 411                                   91  1029     24.02 sec

so 26 counted as a survivor. We take this for a wall-clock limit that
patience lengthens; at patience 10 the run finished, and 26 was proved
equal.

We copied each miter while the check of step 4 ran and gave it to the same
ABC command with no CPU limit:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
     - CPU time
   * - 25
     - undecided: no difference in 7 frames, induction unfinished
     - stopped at 49 min
   * - 29
     - undecided, as 25
     - stopped at 49 min
   * - 31
     - not equivalent (the miter's output rises in frame 1)
     - 2 min 42 s
   * - 32
     - not equivalent (in frame 0)
     - 2 min 35 s
   * - 33
     - not equivalent (in frame 0)
     - 2 min 55 s

The proofs run from a start of zeros with every input free, ``test_mode``
among them, so 31 and 33 differ in the proof's model in the first cycles of
test mode, and 32's flop, clocked on the falling edge, differs in the cycle
of a capture reset. More time does not replace them.

Test mode at the ports
----------------------

The interface document now states, for each reset, the first edge at
which each port takes a transfer in test mode, and that the pose port stays
closed there because the camera counts as stopped (Test, Test mode at the
ports). The ring run's test-mode case checks it reset by reset, with a
point, a pose word and a core register read offered in the first cycle
after each release.

With ``test_mode`` high, a reset stage with its select inverted holds its
lane in reset for one edge after the rest of the core leaves it. The lane's
contexts then get their slots one cycle later, and a point that ends
stopped leaves at another edge. On a copy of the RTL with lane 0's stage
inverted, the first point after the reset, accepted at edge 2, left after
20 edges instead of 23. The first version of the case checked only that
point, and the mutant check's mutant 31 still survived it: the check draws
the mutant by the text of the multiplexer, but in its flattened netlist the
changed multiplexer is the one that resets lane 2::

    assign _03113_ = _10349_ ? rst_n : _10471_;     // _10349_ = test_mode ^ on[31]
    always @(posedge clk, negedge _03113_) ...      // 200 registers of lane 2

So the document now gives the timing rule for every lane and context, and
the case checks it on points offered one at a time: points 1 to 16 after
the core reset give each lane a point in each context, each offered 3 to 6
cycles after the previous result. On copies of the RTL with the stage of
lane ``k`` inverted, the ring run fails for every ``k``, for example on
lane 2::

    point 2 after the reset (lane 2, context 0), accepted at edge 224, was
        taken at edge 246, expected edge 245

The four copies were run with the RTL's assertions switched off, since
DR-21's assertions stop each of them at the functional power-up, before the
test-mode case. The mutant check then caught 31 in the ring run::

    31,all,caught,test=ring,"rtl/reset_stage.sv:25: g_lane_reset[0].u_stage.test_mode inverted ...

The ring run grew from 120.9 to 137.2 us of simulated time, and the twelve
runs together took 20.5 s in Verilator.

Mutant 33
~~~~~~~~~

No bench run can see mutant 33. With ``test_mode`` low the mux selects the
PHY's clock, and the mutated input is not used. With ``test_mode`` high and
``scan_en`` low the capture domain gets no clock, and cycle by cycle:

- The PHY's enable pin is held at 0, so ``rx_frame_valid`` and
  ``rx_line_valid`` stay low. With its clock the capture, the packer and the
  FIFO's write side stay at their reset values, and without it they hold
  them.
- After a core reset, ``core_flag`` stays high because ``cam_ack`` never
  rises, so ``core_hold`` stays high and the row writer and the FIFO's read
  side stay in clear. Without the mutant they leave it a few cycles after
  the reset. With the PHY disabled, though, ``phy_enabled`` is 0, so the
  writer has no frame either way. ``frame_active`` stays 0 (the camera
  counts as stopped), ``strip_restart`` stays 0, and ``writer_line`` and
  ``oldest_line`` stay at their reset values, which ``LINE`` reads as 0.
- No other signal leaves the capture domain or the writer, so every port
  has the same value in every cycle.

A port trace of the ring run's test-mode sequence on a copy of the RTL with
the mutant matched the original in every ``clk`` and ``ring_clk`` cycle.
The scan shift check on the routed netlist catches it (R10).

Control survivors
-----------------

The control draw passes (18 of 20 against 14), but two survivors had
neither test nor argument. The numbers here are those of step 4 (94 and
104 in the check of release 1.0):

- 95: ``held_next`` of lane 1 held at 0 in ``fetch_req_ready <=
  ~held_next``, so the arbiter's ready for lane 1 stays high.
- 105: bit 2 of the next state inverted in lane 0's fetch state machine,
  in the branch for a strip restart while a request waits, so the machine
  goes to ``FETCH_IDLE`` instead of ``FETCH_STOPPED``.

Both change a cycle that never comes. The arbiter's ready for a lane is the
inverse of its ``held`` flag for that lane. ``held`` rises at the edge that
accepts the lane's request and falls at the edge that grants it. The lane
lowers ``fetch_req_valid`` at the accepting edge and raises it again only
after the response, which follows the grant. So whenever a lane's
``fetch_req_valid`` is high, ``held`` is low and ready is high. For 95, the
mutant's ready differs only in the cycles after an accept and before the
grant, in which lane 1 has no request up. For 105, the branch needs lane 0
in ``FETCH_REQUEST``, where its request is up, with ready low, which
never happens.

``make gatun_rect-fetch-wait`` runs all twelve bench runs with a monitor on
every lane's fetch port, and fails on a request that finds ready low. It
saw 5,330 requests, none of which waited. On an arbiter that also drops
ready in every cycle that grants (``make fetch-wait-bad-input``), it fails::

    ERROR: tb/fetch_wait_monitor.sv:30: fetch wait: gatun_rect_tb.dut.u_lane1.u_fetch_wait,
        request not taken at cycle 109008 (ready 0)

The hand-run proofs of 95 and 105 did not decide either: no difference in
7 frames, and the induction unfinished after 49 min of CPU time each.

Result
------

The top's mutant check, alone at ``patience = 10`` on commit 1cafb76::

    FAIL  mutants      2 of 3 items passed, 486 s
            fail pending/all: nothing fails under the pending row gatun_rect:mutants:all: remove the row

that is, 26 of 30 caught over all modules (survivors 25, 29, 32 and 33) and
18 of 20 in control logic (survivors 95 and 105), with nothing failing but
the stale pending row. The row is gone, and ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Release 1.0
     - Now
   * - 25
     - survives, proved equal at the queue (R10)
     - the same
   * - 29, 32
     - survive, argued (R10)
     - the same; not equivalent in the check's own proof model
   * - 31
     - survives
     - caught by the ring run
   * - 33
     - survives, caught by the scan shift check on the netlist
     - the same, with the cycle-by-cycle reason above
   * - control 95, 105
     - survive, no argument
     - argued above, and the fetch wait check holds the fact they rest on

Sign-off and release 1.1
------------------------

``make signoff`` from a clean clone of 5c876e0 took 46 minutes. It rebuilt
both levels to the same GDS as release 1.0 (sha256 ``1e75fc2a...`` for the
lane, ``89e75f25...`` for the top) and gave::

    SIGNOFF PASS rect_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS gatun_rect: 30 passed; not applicable: lock, frozen, rebuilt, faults
    OWN CHECKS PASS

with the top's mutant check at 26 of 30 and 18 of 20 (``PASS  mutants
2 of 2 items passed, 599 s``). ``signoff run --release`` on the same
clone then gave SIGNOFF PASS at the lane and at the top, so release 1.1 is
that commit. Its sign-off excerpts are in ``signoff_rect_lane.txt`` and
``signoff_gatun_rect.txt``.

Not checked
-----------

- The count is at the bar, 26 of 30, and it rests on the proof that
  mutant 26 is equal, which took 40 s of the 51 s CPU limit that the
  command gives it. A slower machine could leave 26 a survivor again.
- Mutants 25, 29, 95 and 105 stay undecided by any proof of the command's
  kind. 25 has our own proof at the queue; 29, 95 and 105 rest on the
  arguments given.
- The kit's extra DRC rules are in R11.
