R02: lane placement
===================

The lane was placed on the first floorplan derived from 52% utilization
(2,778 x 600 um at the then height), with the two pose SRAMs along the north
edge and all 432 pins on the east edge, flops swapped to scan flops after the
floorplan and stitched into two chains after global placement.

Two settings decided the result:

.. list-table::
   :header-rows: 1

   * - Setting
     - Slow-corner WNS after placement
   * - plain global placement
     - -1.53 ns
   * - timing-driven global placement
     - +0.70 ns
   * - repair with the library's 2.5 ns slew limit
     - -2.48 ns
   * - repair with a 0.75 ns slew target
     - +0.81 ns

With the library's slew limit, long nets across the lane stayed unbuffered,
and the worst paths were the multiplier operands fanned out from the context
registers to the far multiplier. A 0.75 ns slew target in the flow's settings
buffers them. The placed result (5% OCV, locked uncertainty, placement
parasitics) was +0.810 ns WNS, TNS 0, at 49.2% utilization with 35,513 cells.
The worst reg-to-reg path ends at ``u_newton.g_mult[1].u_mult.product[55]``;
in-to-reg is the ``rst_n`` recovery into the pose table's read register
(+1.15 ns).

The placed, scan-stitched netlist was proved equal to the RTL with
``scan_en`` held at 0 (14 s); a netlist with one gate swapped was shown
unequal.
