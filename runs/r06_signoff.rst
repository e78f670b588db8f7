R06: sign-off of both levels
============================

We ran the sign-off command whole on each level, the lane first, since the
top reads the lane's results, and then the project's own checks. Both levels
signed off in both modes (``func`` and ``shift``) at the slow and fast
corners. The runs took 8 minutes for the lane on 8 cores and 14 minutes for
the top on 12.

Lane
----

The earlier session's lane run had failed only the gate-level simulation and
the record. The PHY model's trim check fired during the power-up reset: the
netlist started from random registers with the PHY enabled, and the reset
cleared enable and trim in the same time step, which the check takes for a
race. The check now starts in the time step after enable is first seen low.
The rerun at e06dc3d passed every check::

    PASS  gatesim      24 of 24 items passed, 368 s
    SIGNOFF PASS rect_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Top
---

The first top run, on the layout of R05 run f, failed two checks::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 51 ports meet logic with no buffer or pad between: gp_data[12], gp_valid, pix_data[0] ...
    FAIL  drc          3 of 6 items passed
            fail rule/NBL.c: 66 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um'
            fail rule/NBL.d: 446 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um'
            fail rule/NW.b1: 416 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'

Every DRC fault lay within 3 um of an SRAM side. The top's rows stopped two
sites (0.96 um) short of the SRAMs' sides, so cells stood next to the SRAMs'
buried layer and wells; the lane, whose rows stop 10 um short, had passed.
The rows now stop ten sites (4.8 um) short. The top's placement also gives
every port a buffer of its own, as the lane's does. With both changes
(c385c3d) a run of the two checks alone passed, and the whole run then
passed::

    PASS  drc          3 of 3 items passed, 383 s
    SIGNOFF PASS gatun_rect: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Lane
     - Top
   * - setup slack, ns
     - +0.912
     - +0.088
   * - hold slack, ns
     - +0.083
     - +0.081
   * - power, mW (workload)
     - 11.5
     - 60.2, with each lane at 11.5
   * - die area, mm2
     - 1.637
     - 11.111

The top's setup slack of 0.088 ns is thin. The flow's own report at the same
layout gave +0.230 ns, so the sign-off's derating reads this layout about
0.14 ns slower than the flow.

Own checks
----------

``make own-checks`` ran every check of the project's own on these layouts.
Each was run once on a bad input and failed there.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the design
     - Bad input that failed
   * - scan shift, lane
     - 2 chains of 2,554 flops, one shift each
     - one scan input tied to 0
   * - scan shift, top
     - 14 chains (8 through the lanes, 629, 172, 2,226, 2,227)
     - a tied input, an inverter in a chain, the head flop of chain 8 moved
       to its tail
   * - reset in four states
     - 5 of 5 resets leave no control output unknown
     - ``out_valid`` of the skid buffer not reset
   * - fetch round trip
     - 6 cycles at every lane without contention (limit 8)
     - three more cycles in the aligner
   * - flat timing
     - func setup +0.086, hold +0.074; shift setup +0.975, hold +0.075
     - lane parasitics with one net in fifty left out
   * - pose and point ports (DR-9)
     - func setup +1.828 from ``pose_*``, +1.437 from ``gp_*``; hold
       +0.074 and +0.077
     - as flat timing
   * - VDDA and VSSA straps (DR-12)
     - drop 0.07% against the top's 0.5%, 0.2 mA/um against 16
     - straps drawn 0.2 um wide
   * - global route (DR-2)
     - 2 gcells one track over the adjusted capacity
     - fails on the design; listed in ``signoff/pending``

The flat timing check first read its count of unannotated drivers as zero,
because the report gives the count before the words. With the count read
properly the check found eight drivers without parasitics on the routed
design. These are the pose SRAMs' unused output bit 63, whose nets have no
load. The check now fails on drivers with loads and reports the others.

The scan simulation found that chain 8, whose head flops capture on the
falling edge of the camera clock, shifts in one cycle fewer if ``scan_in``
changes just after the rising edge of ``clk``, which the shift mode's input
delay allows. Test patterns must change ``scan_in[8]`` while ``clk`` is low.

Long pause (DR-15)
------------------

A bench of its own runs the case of review finding DR-15: 32 points at
lines 998 to 1,006, then a pause in which the camera runs on for 2,083 lines
and the pose stream to sample 388, then 48 points at lines 3,088 to 3,093.
Every first guess after the pause lies in an overwritten sample. All 80
results matched the reference model bit for bit in 142 s::

    long pause: newest sample 388 at writer line 3089, 2083 lines after the last point's line 1006
    long pause: lane 0 answered 12 points after the pause, 0 of them missed
    86 passed, 0 failed

With the raise of an outdated guess taken out of a copy of the Newton
engine, every point after the pause missed at its old line, in all four
lanes::

    point 32 (lane 0): got 03ea0900 (line 1002, count 1, stop 1, off 0, nc 0, miss 1, pixel 0), expected 0c10323a (line 3088, ...)
    34 passed, 52 failed

Mutants
-------

Both sign-off runs passed their mutant check with survivors: lane mutants 21
and 96, and top mutants 25, 29, 31, 32 and four control mutants. New bench
checks, written from the interface document, killed six of them:

.. list-table::
   :header-rows: 1

   * - Check added
     - Mutant killed, as the bench saw it
   * - an estimate in an overwritten sample ends stopped (``pose_table``)
     - top control mutant in ``lane_newton`` (``overwritten`` stuck at 0):
       ``got 07d03300, expected 07d01900``
   * - the slowest lane's steady rate within 2% of 17.3 cycles per point
       (``workload``)
     - lane 21 (18.45) and a top control mutant in ``lane_newton`` (18.22)
   * - points before the first frame end stopped, and the strip's first
       point in each lane runs alone in context 3 (``far_strip``)
     - top control mutant in ``lane_newton`` (``back_context``):
       ``got fff13434, expected fff13087``
   * - a strip restart in the cycle of a fetch request (``restart``)
     - top control mutant in ``lane_fetch``: a miss without the stop flag

The restart case was placed by a gap of 39 PHY cycles before the second
frame, chosen by trying gaps from 0 to 80 against today's lane timing; if
that timing moves, the run still passes but may no longer reach the case.

Five mutants survive and stay listed. We argue that none of them can change
a port:

- top 25 (the point queue moves its waiting point a cycle later): a miter
  of the original and the mutant queue from reset, proved equal in every
  cycle by temporal induction in a scratch run; the proof is not part of
  the repository.
- top 29 (``pair_miss`` not reset): it is read only together with
  ``pair_valid``, which is reset and loaded on the same edges.
- top 31 (``frame_valid_before`` not reset): the capture flops reload it at
  the falling edge after the reset lifts, before the packer's first rising
  edge; a scratch simulation of 200,000 resets at random phases found no
  difference at the FIFO.
- top 32 (the test clock input of the capture clock mux stuck at 0): it
  serves only test mode, in which the PHY is held disabled.
- lane 96 (``!res_valid`` stuck at 0 in the result load): ``res_ready``
  from the reorder buffer is low only in reset and the cycle after, when the
  lane's result queue is empty.

With these checks in the bench, both levels were signed off whole again at
e36042d, this time with the record check comparing every figure with
``runs/signoff.csv``: SIGNOFF PASS for the lane with 29 checks and for the
top with 31. The excerpts in ``runs/`` are from these runs.

The bench took 26 s at the top and 43 s for the lane's set-up in those runs
on a loaded machine (22 and 23 s when run alone), against a budget of 40 s.

From a clean checkout
---------------------

``make signoff`` on a fresh clone of 6b08688 (after CI had built only the
lane) took 21 minutes: both levels to GDS, the lane's and then the top's
whole sign-off, and the own checks. The top's final database came out as at
c385c3d (setup +0.230 ns, hold +0.062 ns in the flow's report, 215,055
instances)::

    SIGNOFF PASS rect_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS gatun_rect: 30 passed; not applicable: lock, frozen, rebuilt, faults
    OWN CHECKS OPEN

The lock check is not applicable in a clone that stands alone, since the
locked limits it compares against are kept outside the repository.

Not checked
-----------

The kit's extra DRC rules and the density check were not run (the settings
leave them out above 10,000 cells), and the SRAMs, the lanes (at the top)
and the PHY were checked as black boxes.
