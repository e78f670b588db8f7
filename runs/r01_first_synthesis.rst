R01: first synthesis at full size
=================================

Both levels were synthesized at 8.695 ns on the slow corner (1.08 V, 125 C)
with registers kept and the instantiated clock gates in place.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Plan
   * - ``rect_lane``, first RTL, ``NEWTON_MULTS`` = 3
     - 32,459
     - 5,546
     - 17,000
   * - ``rect_lane``, RTL of commit 596400a, ``NEWTON_MULTS`` = 3
     - 30,784
     - 5,108
     - 17,000
   * - ``rect_lane``, same RTL, ``NEWTON_MULTS`` = 4
     - 34,440
     - 5,376
     - 17,000
   * - ``gatun_rect`` own logic (lanes and PHY as black boxes)
     - 15,099
     - about 5,200
     - 15,000

The top lands on its plan. The lane is 1.8 times its plan at either
multiplier count, and 3 multipliers is the nearer, so ``NEWTON_MULTS`` stays
3. The excess is in the datapath width: positions keep nine fraction bits
(see R04), so the three shared multipliers are 24 x 34 bits (about 10,500
cells), and the four iteration contexts with their pipeline hold about 9,700
cells of registers and selection. Nothing was padded or cut.

What follows: at 52% utilization the lane needs about 1.67 mm2 instead of
1.11, so the lane outline grows (taller, to keep the strip within 4:1 to
5:1). The synthesized count is within the sign-off bar of 1.5 times the
locked 34,000.
