R04: first testbench runs on the RTL
====================================

The top testbench, written from the interface and the reference model, ran
its eleven runs on the first complete RTL. Seven passed; four failed on
faults of the RTL, each fixed at its cause.

.. list-table::
   :header-rows: 1

   * - Run
     - What the bench saw
     - Cause and fix
   * - ``capture_reset`` (DR-3)
     - every point of the frame after ``cam_rst_n`` wrong, e.g. point 66
       ``00292037`` for ``00203240``; the model reproduced it from the old
       strip
     - the clear handshake held the capture side for nine camera cycles and
       the reset wiped the frame-valid history; the capture valids now sample
       through a reset and the clear is two one-way handshakes
   * - ``ring_reset`` (DR-6)
     - trim pin changed from ``3c`` to ``96`` at 103,482 ns while the PHY was
       enabled
     - the pin followed ``PHY_TRIM`` directly; it now loads only at edges
       where enable is low
   * - ``pose_table`` (DR-4)
     - pose word 512 (sample 506) taken at frame line 6, overwriting sample
       250 still in the window
     - the rule checked slot ``N + 1`` while up to three words waited in the
       skid buffer; it now checks the sample the next word can fill
   * - ``restart`` (DR-14)
     - three points accepted before a strip restart came back with new-strip
       results, or never
     - the lane did not end points still in its queue at a restart; fixed in
       the lane

After the fixes all eleven runs pass (signoff's bench check 15 of 15 items),
and the workload measures 4.41 cycles per pixel over 1,877 points against the
goal of 5.0.
