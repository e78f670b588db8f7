R09: the lane's register names and equivalence
===============================================

The sign-off's RTL check compares the lane's final netlist with the RTL
register by register, pairing registers by name. Until now it passed only
with a ``[[retimed]]`` entry for ``u_newton.*`` and ``u_divider.*`` in the
lane's sign-off configuration, although nothing in the lane is retimed. This
record covers the cause, the change to synthesis that made the entry
unnecessary, the proof of the points that the check leaves to random runs,
and the lane's timing exceptions.

Unpaired registers
------------------

We removed the entry and ran the two equivalence checks on the lane's
current final netlist, whose synthesis is that of 1a79702::

    PASS  equiv        6 of 6 items passed, 11 s
    FAIL  rtl          4 of 6 items passed, 91 s
            fail registers: 3033 of 4841 registers' next states differ from the RTL: u_divider.out_column[0], ...
            fail macros: 20 of 564 macro inputs differ from the RTL: u_pose_table.u_pos_table.u_macro/A_ADDR[0], ...
            note: 271 registers of the RTL have no partner: u_newton.finish_q[34], u_newton.finish_q[104], u_newton.projecting[0], ...
            note: 271 registers of the final netlist have no partner: u_newton.busy[0], u_newton.busy[1], ...

The Newton engine keeps its per-context state in unpacked arrays
(``busy [4]``, ``line [4]``, ``mult_state [4]`` and others). The RTL check's
reader flattens each such array into one vector, counted over the whole
array with element 0 highest, so that ``u_newton.line[103]`` is bit 25 of
``line[0]`` and ``u_newton.busy[0]`` is ``busy[3]``. Synthesis named the same
bits by element (``u_newton.line[3][0]``), and the one-bit arrays kept names
like ``busy[0]`` that exist on both sides but mean different elements. A
copy that the RTL names otherwise (``back_valid`` for ``pipe_valid[1]``)
and part of the finish banks were also left without a partner. In all, 271
registers on each side stayed unpaired. Every register that reads them,
most of the divider's queue among them, then counted as different, and so
did the pose SRAMs' address and enable pins.

The fix
-------

Synthesis of the lane now names the bits of unpacked arrays as the RTL
check counts them, and the equivalence check's reference follows it (the
tools' README, Synthesis and Equivalence). The top keeps names by element,
with which its RTL check already pairs every register. Its synthesized
netlist is the same byte for byte as before with the same inputs, so the
signed-off top is not touched. The synthesis stamps now include the naming
of each level, so a change of it redoes synthesis.

With the lane synthesized at e20ac29 and laid out through the final stage,
the check passes without the entry (8560276)::

    PASS  equiv        6 of 6 items passed, 13 s
    PASS  rtl          7 of 7 items passed, 198 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1]
            note: not a full proof: 326 of 15961 compare points rest on 20000 random cycles (u_divider.g_entry[0].u_entry.q[38], u_kernel.term[10], u_kernel.term[11] and 323 more)

All 5,108 registers pair, and 4,782 of them have their next state proved.
The last whole run, with the entry, proved 4,811 of 5,146.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (1a79702)
     - After (e20ac29)
   * - synthesized cells
     - 30,582
     - 30,443 (-0.45%)
   * - registers
     - 5,108
     - 5,108
   * - synthesized area, um2 (with 186,361 of SRAM)
     - 680,391.5
     - 678,772.5 (-0.24%)
   * - scan netlist at the floorplan, um2
     - 568,334
     - 566,710
   * - synthesis's slack estimate, ns
     - +0.18
     - +0.02
   * - RTL check without the entry
     - fails, 271 registers unpaired
     - passes, 326 points on random runs

The registers are the same. The logic between them was mapped a little
differently, mostly among simple gates (320 fewer AND-OR-invert and
OR-AND-invert cells, 236 fewer small inverters, 204 more ``nand2b`` and 176
more buffers). The layout at the committed settings met timing at the final
stage as before (slow setup +0.989 ns, fast hold +0.095 ns, 0 router
violations). It was run on four threads against the flow's fixed eight, so
it is not the project's reference layout.

The lane's outline follows from the scan netlist's area. With the measured
placement growth of 6.47% now planned for the lane's floorplan, the smaller
netlist gives a core of 4,207 sites instead of 4,216, and a die of
2,026.08 x 760 um instead of 2,030.40 x 760 um (we ran that floorplan once,
outside the repository). If the lane is to keep the outline of 2,030.40 um,
its width must be fixed in the floorplan rather than derived.

Points on random runs
---------------------

The 326 points that the RTL check leaves to random runs are all products or
sums of products, which its prover does not decide:

.. list-table::
   :header-rows: 1

   * - Registers
     - Points
     - Contents
   * - ``u_newton.g_mult[*].u_mult.product``
     - 162
     - the three 24 x 34 Newton products
   * - ``u_newton.g_bank[*].u_acc.q``
     - 87
     - accumulator, the sum of two products
   * - ``u_kernel.term``
     - 48
     - the kernel's three pixel differences times column weights
   * - ``u_kernel.weighted``
     - 28
     - row total times row weight
   * - ``u_divider.g_entry[0].u_entry.q[38]``
     - 1
     - bit 3 of a queued denominator, which the Newton engine computes
       from its products

The run with the entry listed 335 points of the same kinds. These points are
proved by the equivalence check on the final netlist, which the new target
``make rect_lane-equiv-final`` runs with the same settings as CI's check of
the placed netlist. It proves that the final netlist, with ``scan_en`` held
at 0, gives the RTL's values at all 73 compared outputs and all 564 SRAM
input pins: whatever state the netlist starts in, the RTL has a start state
that behaves the same. The proof is of the whole lane and not of each
register, so it covers these points through what they drive. It takes about
10 s, and it now runs among the project's own checks (``lane_equivalence``).

To see it fail, we changed one ``nand2`` five gates before the D input of
``u_kernel.weighted[10]`` into a ``nor2`` in a copy of the final netlist.
The check ended after 7 minutes without a proof (no pass), naming that gate
as the suspect. A register-by-register run of the same check did not pair
the reference's word-level registers, so it gave no answer either way.

Timing exceptions
-----------------

The lane's last whole sign-off run, on the layout of 2,030.40 x 760 um,
counts six exceptions covering 10,216 endpoints. Four are case analyses, to
which the check assigns no endpoints. The two on ``rst_n`` in shift mode
each cover the asynchronous reset pin of every flop, 5,108 each:

.. list-table::
   :header-rows: 1
   :widths: 10 30 25 10 25

   * - Mode
     - Exception
     - What it covers
     - Endpoints
     - Reason
   * - func
     - ``set_case_analysis 0`` on ``scan_en`` (rect_lane_func.sdc line 12)
     - select of the 5,108 scan flops and test enable of the 63 clock
       gates, both held at their functional value
     - 0
     - the top holds scan_en low outside test
   * - func
     - ``set_case_analysis 0`` on ``test_mode`` (line 13)
     - the port alone, which nothing in the lane reads
     - 0
     - the top holds test_mode low outside test
   * - shift
     - ``set_case_analysis 1`` on ``scan_en`` (rect_lane_shift.sdc line 12)
     - the same pins, held at their shift value, so that only chain paths
       are timed
     - 0
     - the tester holds scan_en high for every shift
   * - shift
     - ``set_case_analysis 1`` on ``test_mode`` (line 13)
     - the port alone
     - 0
     - the tester holds test_mode high for every shift
   * - shift
     - ``set_max_delay -ignore_clock_latency 8.695 -from rst_n`` (line 34)
     - recovery at the reset pin of every flop
     - 5,108
     - in test mode the top's reset synchronizer is bypassed, so rst_n is
       asynchronous and is held to one core period
   * - shift
     - ``set_false_path -hold -from rst_n`` (line 35)
     - removal at the same 5,108 pins
     - 5,108
     - no hold check on that asynchronous reset

In functional mode ``rst_n`` has no exception. It comes from the top's
reset synchronizer and is timed as a synchronous input, recovery and
removal included. The counts come from the sign-off's timing audit of
shift mode. A run of the exceptions check alone on the lane of e20ac29 gave
the same figures::

    PASS  exceptions   3 of 3 items passed, 143 s
    figures: exceptions=6 excepted_endpoints=10216 max_delays_ns=8.695

Other checks, and what was not run
----------------------------------

The gate-level simulation, size and structure checks passed on the new
netlists (gatesim 24 of 24 items, ``synth_cells`` 30,441 against 30,580
in ``signoff.csv``). The whole sign-off of the lane was not rerun, so the
record check has not seen the new figures, and neither the lane's views nor
the top were rebuilt. The top's synthesis is unchanged, but its layout reads
the lane's views. The bad input of the final proof was run by hand and has
no make target.
