R03: position precision in the iteration
========================================

The first version of the result arithmetic interpolated positions in whole
ground units (1/64 m). Running the reference model on the testbench workload
showed that this cannot meet the 1/64-line stop: one ground unit is 1.5625
lines at the reset ``RATE``, so the along-track distance moves in steps of
1.5 lines and the iteration stops anywhere within them.

.. list-table::
   :header-rows: 1

   * - Arithmetic
     - Mean iterations
     - Final line error, median
     - Final line error, worst
   * - whole gu
     - 1.18
     - 0.46 lines
     - 1.37 lines
   * - nine fraction bits (1/512 gu)
     - 2.79
     - below 0.02 lines
     - 0.04 lines

The interface now keeps nine fraction bits: positions are interpolated
exactly, ``dx`` is 34 bits, and the stop is ``|step| < 2^17``. The cost is
wider multipliers in the lane (R01).

On a rougher descent (attitude rates four times higher) every point takes
four iterations and 39% end not converged, because the step takes ``RATE``
as the whole along-track rate. This is listed as a known weakness.
