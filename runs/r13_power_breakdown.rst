R13: power breakdown of release 1.1
===================================

The sign-off's power check prices the workload run on each level's final
netlist at the typical corner, with the parasitics of the sign-off's
extraction and the activity of its own gate-level run of the workload. We
took that check from a clean build of release 1.1 (commit 5c876e0, whose
layouts equal those of 0ef6a7b) and broke it down with
``scripts/power_breakdown.py`` (``make power-breakdown``), to see where the
power goes before any power work. Every figure here is a typical-corner
estimate. The check reported::

    rect_lane   total: 11.95 mW on the run test=workload, mode func, corner typ_1p20V_25C
    gatun_rect  total: 61.64 mW on the run test=workload, mode func, corner typ_1p20V_25C
                note: each rect_lane counts with the 11.95 mW of its own run
    both        note: activity comes from a run without cell delays, so glitch power is left out

The power of each cell comes from the check's per-instance table
(``power/instances.tsv``), and the toggle rates and clock-gate duty from
its activity file (``activity/activity.tcl``). Which flops sit behind which
gate, and which buffers form the clock tree above and below the gates, comes
from tracing the final netlist (``6_final.v``) from each clock root. Cells
without a hierarchy prefix were given to the only module among the cells
they drive or are driven by, and the rest stay unattributed.

Where the power goes
--------------------

.. list-table:: Power by cell group, mW
   :header-rows: 1

   * - Group
     - Lane cells
     - Lane
     - Top cells
     - Top
   * - sequential (flops)
     - 5,108
     - 6.468
     - 5,258
     - 4.619
   * - clock gates
     - 63
     - 0.119
     - 95
     - 0.158
   * - clock network buffers and inverters
     - 951
     - 3.751
     - 1,208
     - 3.622
   * - combinational and data-path buffers
     - 29,703
     - 1.605
     - 20,043
     - 0.402
   * - SRAMs
     - 2
     - 0.002
     - 8
     - 0.250
   * - ``cam_phy``
     -
     -
     - 1
     - 4.807
   * - total of the level's table
     -
     - 11.946
     -
     - 13.858
   * - with 4 x ``rect_lane`` at 11.946
     -
     -
     -
     - 61.642

In the lane, flops, clock gates and the clock tree take 86.5% of the
power, and the logic 13.4%. The top's table gives the lane instances no
power of their own, so each counts at the total of the lane's table. Of the
PHY's 4.807 mW, 4.800 mW is the 4 mA bias from core VDD, which its Liberty
view gives as leakage.

.. list-table:: Power by module, mW
   :header-rows: 1

   * - Lane module
     - Flops
     - Power
     - Top module
     - Flops
     - Power
   * - ``u_newton``
     - 3,466
     - 5.881
     - ``u_phy``
     - 0
     - 4.807
   * - ``u_kernel``
     - 325
     - 1.440
     - ``u_image_store``
     - 1,942
     - 3.613
   * - unattributed
     - 0
     - 1.122
     - ``u_reorder``
     - 2,266
     - 2.232
   * - ``u_pose_table``
     - 261
     - 1.048
     - unattributed
     - 0
     - 1.601
   * - ``u_divider``
     - 404
     - 0.886
     - ``u_core_regs``
     - 80
     - 0.476
   * - ``u_point_queue``
     - 245
     - 0.655
     - ``u_pose``
     - 285
     - 0.369
   * - total
     - 5,108
     - 11.946
     - total
     - 5,258
     - 13.858

The unattributed cells drive or are driven by several modules or only
ports: 61 clock buffers, 387 layout buffers and 241 synthesized cells in the
lane, and 104, 981 and 38 in the top. The other modules take under 0.4 mW
each.

Flops clocked in every cycle
----------------------------

A flop counts as clocked in every cycle when no clock gate stands between
it and its clock root. Such a flop costs about 5 uW at this activity. The
lane's 3,863 flops behind gates that are mostly closed take 0.268 mW
together, under 0.1 uW each.

.. list-table:: Flops clocked in every cycle and gated flops, by module, mW
   :header-rows: 1

   * - Module
     - Flops
     - Every cycle
     - Power
     - Gated
     - Power
   * - lane ``u_newton``
     - 3,466
     - 530
     - 2.706
     - 2,936
     - 0.219
   * - lane ``u_kernel``
     - 325
     - 227
     - 1.103
     - 98
     - 0.003
   * - lane ``u_divider``
     - 404
     - 114
     - 0.557
     - 290
     - 0.026
   * - lane ``rect_lane`` (own registers)
     - 68
     - 68
     - 0.337
     - 0
     - 0.000
   * - lane ``u_pose_table``
     - 261
     - 62
     - 0.308
     - 199
     - 0.370
   * - lane total
     - 5,108
     - 1,094
     - 5.463
     - 4,014
     - 1.005
   * - top ``u_image_store``
     - 1,942
     - 436
     - 1.714
     - 1,506
     - 0.284
   * - top ``u_reorder``
     - 2,266
     - 282
     - 1.380
     - 1,984
     - 0.014
   * - top ``u_core_regs``
     - 80
     - 80
     - 0.395
     - 0
     - 0.000
   * - top ``u_pose``
     - 285
     - 66
     - 0.327
     - 219
     - 0.000
   * - top total, all domains
     - 5,258
     - 1,101
     - 4.302
     - 4,157
     - 0.317

Two counts of these flops are in use, and they differ.

In the lane, 1,245 flops (6.20 mW) are "clocked in every cycle" by the
activity: their clock pin sees an edge in more than half of the cycles of
``clk``. By the clock tree alone, 1,094 are ungated (5.46 mW). The other 151
are the point and pose pin registers, which stand behind gates that are open
in 98.7% and 100% of the cycles, because they load on ``pt_ready`` and
``pose_ready``:

.. list-table:: Gates open in more than half of the cycles of ``clk``, lane
   :header-rows: 1

   * - Gate
     - Open, % of cycles
     - Flops
     - Power, mW
   * - ``u_point_queue.u_pin.u_gate.u_cell``
     - 98.7
     - 78
     - 0.374
   * - ``u_pose_table.u_pin.u_gate.u_cell``
     - 100.0
     - 73
     - 0.363

In the top, 828 flops on the core clock are ungated (4.01 mW), and the
activity count gives the same 828. With the ring domain (172 flops, 0.171
mW) and the camera domain behind the capture clock mux (101 flops, 0.120 mW)
it is 1,101 flops (4.30 mW). The figure of 835 flops and 4.03 mW that the
commit adding the clock gates (92bca3e) and the plan's power recovery
section give for the top cannot be reproduced exactly from these reports.
Neither count gives it, whichever clock domains are included.

.. list-table:: Flops clocked in every cycle, as stated and as counted here
   :header-rows: 1

   * - Level
     - Stated
     - By the activity
     - By the clock tree
   * - lane
     - 1,245, 6.20 mW
     - 1,245, 6.200 mW
     - 1,094, 5.463 mW
   * - top
     - 835, 4.03 mW
     - 828, 4.011 mW (``clk``)
     - 828, 4.011 mW (``clk``); 1,101, 4.302 mW (all domains)

The largest registers among the ungated flops, by the clock tree, are
listed below. Their Q pins toggle in under 3% of the cycles, so most of
their power is drawn at the clock pin.

.. list-table:: Largest registers clocked in every cycle, mW
   :header-rows: 1

   * - Register
     - Flops
     - Power
     - Q toggles per cycle
   * - lane ``u_newton.line``
     - 104
     - 0.507
     - 0.000
   * - lane ``u_newton.g_mult[0].u_mult.product``
     - 58
     - 0.301
     - 0.025
   * - lane ``u_newton.g_mult[2].u_mult.product``
     - 58
     - 0.300
     - 0.027
   * - lane ``u_newton.g_mult[1].u_mult.product``
     - 58
     - 0.297
     - 0.020
   * - lane ``u_kernel.term``
     - 60
     - 0.289
     - 0.002
   * - lane ``u_newton.g_mult[0].u_mult.b_q``
     - 34
     - 0.174
     - 0.028
   * - lane, 96 other registers
     - 722
     - 3.595
     -
   * - lane total
     - 1,094
     - 5.463
     -
   * - top ``u_reorder.landed_word``
     - 120
     - 0.583
     - 0.001
   * - top ``u_reorder.head_select``
     - 64
     - 0.316
     - 0.001
   * - top ``u_reorder.entry_valid``
     - 64
     - 0.315
     - 0.001
   * - top ``u_image_store.u_writer.first_line``
     - 20
     - 0.099
     - 0.000
   * - top ``u_image_store.u_arbiter.line[0..3]``
     - 4 x 20
     - 0.098 each
     - 0.000
   * - top, 196 other registers
     - 753
     - 2.597
     -
   * - top total
     - 1,101
     - 4.302
     -

Clock tree
----------

.. list-table:: Clock tree by root, mW
   :header-rows: 1

   * - Item
     - Lane ``clk``
     - Top ``clk``
     - Top ``ring_clk``
     - Top camera clock
   * - buffers above the gates
     - 227
     - 255
     - 31
     - 91
   * - their power
     - 3.322
     - 3.349
     - 0.087
     - 0.111
   * - clock gates
     - 63
     - 87
     - 0
     - 8
   * - their power
     - 0.119
     - 0.154
     - 0.000
     - 0.004
   * - buffers below the gates
     - 724
     - 722
     - 0
     - 109
   * - their power
     - 0.429
     - 0.064
     - 0.000
     - 0.012
   * - buffer levels, root to the deepest sink
     - 10
     - 16
     - 3
     - 8

The camera clock is traced from the capture clock mux (``u_cam_clk_mux``),
whose inputs are ``u_phy/rx_clk`` and ``clk``. The buffers above the gates
toggle in every cycle and drive the gates and the ungated flops, so they
take most of the tree's power. Below the gates, 724 buffers take 0.429 mW
in the lane and 722 take 0.064 mW in the top.

How often the registers load
----------------------------

For each register group clocked in every cycle, the clock enable monitor
(``make gatun_rect-clock-enables``) counts the cycles in which the enable
that the group would be gated with is high, the cycles in which its value
changes, and the changes while that enable is low. We ran it on the RTL of
release 1.1 over all twelve bench runs, where it passed::

    clock enables: 43 groups, no exact group changed without its enable

An exact group never changes while its enable is low. A stage-valid group
does change then, but nothing reads it in those cycles, because its enable
is the valid of the stage that reads it. The lane figures are summed over
the four lanes (1,787,804 lane cycles over all runs), and the top's cover
446,965 cycles of ``clk``.

.. list-table:: Lane register groups, % of cycles
   :header-rows: 1
   :widths: 18 30 10 9 9 11 13

   * - Group
     - Enable
     - Kind
     - Enabled
     - Changed
     - Changed, not enabled
     - Enabled, workload run
   * - multiplier operands (``a_q``, ``b_q``)
     - ``issue_valid``
     - stage valid
     - 5.75
     - 6.52
     - 14,457
     - 7.26
   * - multiplier products
     - ``pipe_valid[0]``
     - stage valid
     - 5.75
     - 6.47
     - 14,045
     - 7.26
   * - kernel row pass (``centre``, ``term``)
     - ``rows_active``
     - stage valid
     - 1.19
     - 1.69
     - 10,589
     - 1.71
   * - kernel row sum
     - ``horizontal_valid``
     - stage valid
     - 1.19
     - 1.69
     - 10,628
     - 1.71
   * - kernel column pass (``weighted``)
     - ``sum_valid``
     - stage valid
     - 1.19
     - 1.68
     - 10,620
     - 1.71
   * - kernel ``total``
     - ``vertical_valid``
     - exact
     - 1.19
     - 1.17
     - 0
     - 1.71
   * - kernel result word
     - ``vertical_valid`` on the last row
     - exact
     - 0.30
     - 0.30
     - 0
     - 0.43
   * - ``line`` of each context (4 x 26)
     - first issue of a point, or the write-back of a step while not
       stopped
     - exact
     - 0.31 to 0.32
     - 0.18 to 0.19
     - 0
     - 0.40 to 0.41
   * - divider working registers
     - point taken, or dividing
     - exact
     - 2.98
     - 2.98
     - 0
     - 4.29
   * - divider result
     - finishing, with the output empty or being taken
     - exact
     - 0.30
     - 0.30
     - 0
     - 0.43
   * - fetch request address
     - ``FETCH_READY`` with a credit, unless stopped or restarting
     - exact
     - 0.30
     - 0.30
     - 0
     - 0.43
   * - pose counts
     - restart or pose write
     - exact
     - 0.16
     - 0.16
     - 0
     - 0.01
   * - result port word
     - ``u_result.load``
     - exact
     - 0.30
     - 0.30
     - 0
     - 0.43
   * - camera model (4 x 16)
     - port differs from the register
     - exact
     - 0.01
     - 0.01
     - 0
     - 0.00
   * - point pin register
     - ``pt_valid`` and ``pt_ready``
     - stage valid
     - 0.30
     - 0.31
     - 2,017
     - 0.43
   * - pose pin register
     - ``pose_valid`` and ``pose_ready``
     - stage valid
     - 0.15
     - 0.15
     - 2,738
     - 0.01

.. list-table:: Top register groups, % of cycles
   :header-rows: 1
   :widths: 18 30 10 9 9 11 13

   * - Group
     - Enable
     - Kind
     - Enabled
     - Changed
     - Changed, not enabled
     - Enabled, workload run
   * - reorder landing word of each lane
     - the lane's ``res_valid``
     - exact
     - 0.30
     - 0.30
     - 0
     - 0.43
   * - reorder valid bits of each bank
     - a result lands in the bank, or the head leaves it
     - exact
     - 0.59 to 0.60
     - 0.59 to 0.60
     - 0
     - 0.84 to 0.85
   * - reorder head
     - ``tag_release``
     - exact
     - 1.20
     - 1.20
     - 0
     - 1.71
   * - arbiter request of each lane
     - request accepted
     - exact
     - 0.30
     - 0.29 to 0.30
     - 0
     - 0.43
   * - arbiter grant word
     - ``grant``
     - stage valid
     - 1.19
     - 1.20
     - 301
     - 1.71
   * - line cache bank stage
     - ``grant_valid``
     - stage valid
     - 1.19
     - 1.20
     - 296
     - 1.71
   * - line cache pair stage
     - ``bank_valid``
     - stage valid
     - 1.19
     - 1.18
     - 292
     - 1.71
   * - row writer position
     - ``write_valid``
     - exact
     - 4.80
     - 4.80
     - 0
     - 5.31
   * - row writer oldest line
     - ``write_valid`` of the cycle before
     - exact
     - 4.80
     - 0.04
     - 0
     - 5.31
   * - camera model (4 x 16)
     - ring write to the register
     - exact
     - 12 to 14 cycles
     - 3 to 11 cycles
     - 0
     - 1 cycle
   * - pose error count
     - counted error, below saturation
     - exact
     - 3 cycles
     - 3 cycles
     - 0
     - 0 cycles
   * - pose broadcast newest sample
     - restart or sample complete
     - exact
     - 0.16
     - 0.16
     - 0
     - 0.01

These shares count every cycle of each bench run after its reset, over all
twelve runs. The power check takes its activity from the workload run alone,
and over the whole of it. Its activity run counted 109,530 cycles of
``clk``::

    SIGNOFF clock clk 8.696000 109530

and the sign-off settings set no window. The lane's duty on
``fetch_req_valid`` in the activity file, 0.00429, is 470 requests of one
cycle each in 109,530 cycles, which confirms it. The monitor's workload
column covers the same run after reset (109,499 cycles). The bench offers
points only once the camera's first frame has started, so the points and
results of the run fall into 8,250 of its cycles, from the first point at
880.6 us to the last result at 952.3 us (``FIGURE cycles 8250``). Inside
that span the shares are higher, but they were not measured per window,
and neither was the power.

What it means
-------------

At release 1.1 the workload's power is mostly clock. In the lane the 1,245
flops clocked in every cycle take 6.20 mW and the 227 buffers above the
gates 3.32 mW, against 0.43 mW for the 724 buffers below them and 1.6 mW for
all the logic. The top's own logic is alike, with 4.011 mW in its ungated
core-clock flops and 3.349 mW in the 255 buffers above its gates. Each
register group that the monitor watches among those flops changes in at
most 7.3% of the workload run's cycles. So the power to recover lies in
those flops and in the tree above the gates that feeds them, not in the
logic or the SRAMs. The plan takes it from there (Gatun-RECT design plan,
Power, Power recovery).

Not checked
-----------

- Glitch power. The activity comes from a run without cell delays, as the
  power check notes.
- SRAM power, which rests on the kit's typical view of each SRAM (0.002 mW
  for the lane's two, 0.250 mW for the top's eight).
- The PHY's power, which is only what its Liberty view states.
- The enable shares inside the 8,250 cycles of points.
- The top's 835 flops and 4.03 mW, which could not be reproduced.
