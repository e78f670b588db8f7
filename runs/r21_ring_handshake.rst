R21: the register ring's handshake, and every configuration laid out anew, release 1.7
=====================================================================================

Three faults of the register ring were found in a design that had been laid
out. All three are in the top's RTL, so the lanes were not touched by the
mend, but releases 1.5 and 1.6 reached their RTL in two ways (a patched copy
with a metal-only ECO, and a full build from that copy). Release 1.7 puts
release 1.5's function into the tree, mends the ring, and lays out each
configuration anew from that one RTL: the 115 MHz strip, the 125 MHz grade
and the 1,480 um strip.

The faults
----------

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Input
     - Seen
     - Cause
   * - ``ring_rst_n`` falls while the core side applies a camera-model write
       (20 to 31 ns after the ring edge that raised the request)
     - ``RATE`` reads 0x0000; the written register keeps its old value
     - the ring reset cleared the held command at once, while the core side,
       behind its two-flop synchronizers, applied the write for up to two
       more ``clk`` edges, so it wrote 0 to address 0
   * - ``rst_n`` falls after the core side has read ``FOCAL`` and raised its
       acknowledge, before the ring side has taken the value
     - ``RING_STATUS`` 0x0004, ``CORE_RDATA`` 0x0000
     - the core reset cleared the read value at once, while the ring side
       still counted the access as done for up to two ring clocks
   * - a ``RING_STATUS`` read cut after its high byte, with bit 1 set
     - bit 1 clear on the next whole read (0x0001 for 0x0003)
     - bit 1 cleared as the high byte passed the node, before the packet was
       whole

The sign-off configurations waived the held command and the read value as
qualified crossings, and the handshake's resets as safe, with reasons that
the first two faults showed untrue.

Mend (commit cb6cf78)
---------------------

The held command and the read value no longer have a reset. The command
loads only when the ring side starts an access, and the read value only on
the ``clk`` edge that raises the acknowledge, so neither changes while the
other side may still read it. A ring reset now drops a write or, when the
core side has already taken it, lets it apply whole; a core reset marks a
read lost or lets it complete with the value read before the reset. The
status node reports its low byte too (``read_done``), the bridge keeps the
loss that the value showed (``lost_shown``, one new ring-domain register),
and bit 1 clears only when the read is whole and only for that loss. The
crossing reasons of the three top configurations now say this.

The capture FIFO's entries are cleared by the capture reset while the core
may still pop them; the row writer already holds those reads back with a
second request synchronizer, and this crossing was read, not simulated.

Tests
-----

The top-level testbench gained three tests in its existing runs, written
from the interface document:

- ``ring_reset`` ends with ``ring_rst_n`` swept over 109 offsets of a
  ``CENTER`` write and a ``SAMPLE0`` write (25 ns steps until the command
  reaches the core registers' node, then 7 ns steps to 900 ns), every
  camera-model register read back after each;
- ``core_reset`` ends with ``rst_n`` swept over 86 offsets of a ``FOCAL``
  read (9 ns steps from 200 ns), ``RING_STATUS`` and ``CORE_RDATA`` checked
  after each;
- ``ring`` cuts a ``RING_STATUS`` read after its high byte and requires
  0x0003 on the next whole read.

On the RTL before the mend they failed::

    FAIL ... ring reset 375.0 ns after the first byte of a CENTER write and of a SAMPLE0 write: RATE reads 0000, expected it unchanged at 5a17
    FAIL ... core reset 407 ns after the first byte of a FOCAL read: read completed with CORE_RDATA 0000, expected 333d (before the reset) or 8000 (after it)
    FAIL 89657.0 ns: ring: RING_STATUS 0001 after a read of it cut after its high byte, expected 0003 (busy and lost)

(ring reset at 3 offsets, core reset at 11). On the mended RTL all twelve
runs pass::

    ring reset sweep: 109 offsets, ... writes applied 152, dropped 66, read back one by one 0
    core reset sweep: 86 offsets, 9.0 ns apart from 200 ns, reads cut short 29, completed before the reset 55, after it 2

A directed testbench outside the tree swept finer (321 phases of a
``CENTER`` write, 81 of a ``SAMPLE0`` write, 261 of a ``FOCAL`` read, and
both resets around the drain's end) and found 382 errors before the mend
and none after.

The first sign-off of the 125 MHz lane failed the bench's ``core_reset``
run: at 8.0 ns some sweep offsets put ``rst_n``'s fall on a rising ``clk``
edge, and the check that ``gp_ready`` is low during a reset read the
register before its asynchronous clear had acted in that time step (ten
false failures under the sign-off's simulator). The check now skips the
edge on which the sweep's reset falls (commit 0533a02).

The rough descent
-----------------

The sign-off's workload run flies the smooth descent. A new case,
``rough_workload``, is the same patch of 1,485 points on the rough descent,
where every point takes four iterations and 576 do not converge. ``make
gatun_rect-rough-throughput`` runs it and holds it to five cycles a pixel::

    rough throughput: rough_workload, 5.93 cycles a pixel against 5.0

The lanes' multiplier slots bound it (23.3 cycles a point in each lane
between the reorder buffer's fill and drain, against 23.4 by the slot count
in the interface document). It is a miss of the specification's throughput
target, listed as ``own:rough_throughput`` and ``own_125:rough_throughput``.
Four multipliers, which the specification accepts, would need 4.6 cycles a
pixel by the same count; they were not built.

One RTL
-------

Commit 16d7eb0 applied the ECO's patches (the result word, its model and
the case files that the model writes) to the tree. The case files and the
long-pause bench are locked as release 1.4 had them, though, and ``signoff
lock`` then failed on 15 files; the lock cannot be left open. Commit 4f1fbcf
put them back as locked and runs everything that reads them in a copy of
the project with ``eco/bench.patch`` applied (``build/bench_tree``): both
sign-off runs, the own checks and CI's function checks. The copy's files are
byte for byte those that the clean runs of fa672bf and 628f7ea signed off
with. ``make signoff`` now
builds the lane and the top from it to GDS at either grade with no ECO stage,
and ``make STRIP=1480`` builds the derivative from it without the patched
copy. Release 1.5's ECO make files, patches, flow scripts, own scripts and
sign-off configurations stay in the tree outside the build and CI; they run
at commit 64e2208. Checks that only the copy needed went with it: the port
traces against release 1.1 and against release 1.4, the ECO's case check and
the derivative's proof that its lane differs from release 1.4's RTL. The
restart flag check (control mutant 104) and its bad input now run on the
tree's RTL, and a new case check regenerates every case file and compares
them byte for byte (it failed on a case file with one changed line).

What went wrong on the way
--------------------------

- The first sign-off of the new 115 MHz lane failed the record check alone
  (its wire length had moved 3% from release 1.5's row). Each level was then
  signed off once with ``--record`` in clean clones, and ``runs/signoff.csv``
  took their rows (commits fa672bf and 628f7ea).
- At 125 MHz the lane's netlist came out 568,767 um2 after the scan swap, so
  52% asked for a die of 2,031.36 x 760 um (1,543,834 um2), over the lane
  outline goal, and the strip 6,687.36 um long (10,717,906 um2), over its
  goal too. The floorplan now caps the lane's width at the outline
  (6ca7beb; the first version lost a site to integer division, 0422974):
  2,030.40 um, 52.3% placed, and a strip of 6,684.96 um (10,714,119 um2,
  81 um2 under its goal).
- The 125 MHz top failed the sign-off's slew check on one pin::

      fail slew/func/slow_1p08V_125C: 1 pins over; worst _12543_/B 2.837 ns (at most 2.507)

  A 15% slew margin in the route stage's repair made it worse (3.261 ns,
  eight pins). The net is the inverted ``test_mode``, 3 mm from the spine
  to the capture logic at the west end behind one ``buf_2``: case analysis
  holds ``test_mode`` at 0 in the flow, so repair never saw its slew, while
  the sign-off's check does. At 125 MHz the route stage's repair now lifts
  that case analysis (25a7ab3): 201 buffers in 192 nets, and the check
  passes, 19 of 19. The 115 MHz top and the 1,480 um strip pass without it
  (the 115 MHz top's worst slew is 2.297 ns), and their flow is unchanged.
- The floorplan check of the 115 MHz top failed on its feed points: the
  strip is 1.92 um shorter than release 1.4's, and the east feed pins moved.
  They were written again from the new power grids of both grades.
- At 125 MHz one buffer that placement's repair put in the gap between
  lane 1 and the south die edge, at x = 1,353.6 um, stands 1,355 um from the
  nearest complete spare cluster, against the 1,250 um reach for cells in
  channels::

      FAIL spare_distance: ... the 598 in channels within 1355 um (target 1250 um)
           load_slew14503 in a channel is 1355 um from the nearest complete cluster, over 1250 um

  The spare step covers the channel cells that stand there at its own step;
  a cell added later in the middle of a 2,030 um gap can stand farther from
  the clusters at its ends. This is listed (``own_125:top_floorplan``,
  ``own_125:top_route``) and was not mended.
- The 125 MHz lane's floorplan check, in the grade's clean run, failed the
  spare register reach::

      FAIL spare_distance: every function cell within 185.0 um of a complete cluster (target 200 um) and 1327.2 um of a spare register (target 1300 um)
           u_pose_table.u_att_table.u_macro_6080 is 1327 um from the nearest spare register, over 1300 um

  The step puts registers only in clusters within 100 um of a sink on
  ``clk`` (9 of 31 at this grade). Listed as ``own_125:lane_floorplan``,
  not mended, since a mend rebuilds the grade's lane and top.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - 115 MHz
     - 125 MHz
     - 1,480 um strip
   * - Lane, top sign-off
     - SIGNOFF PASS, 29 and 30 checks
     - SIGNOFF PASS, 29 and 30 checks
     - SIGNOFF PASS, 29 and 30 checks
   * - Lane setup / hold
     - +0.425 / +0.091 ns
     - +0.302 / +0.047 ns
     - +0.468 / +0.070 ns
   * - Top setup / hold
     - +0.526 / +0.061 ns
     - +0.341 / +0.081 ns
     - +0.911 / +0.076 ns
   * - Flat timing, func / shift
     - +0.499 / +0.061, +1.381 / +0.061 ns
     - +0.340 / +0.087, +1.552 / +0.087 ns
     - +0.467 / +0.087, +1.489 / +0.087 ns
   * - ``cam_stopped``, top side
     - +2.287 ns
     - +1.234 ns
     - +1.435 ns
   * - Strip
     - 6,664.80 x 1,602.72 um
     - 6,684.96 x 1,602.72 um
     - 7,041.12 x 1,470.42 um
   * - Lane
     - 2,020.32 x 760 um
     - 2,030.40 x 760 um
     - 2,208.48 x 694.8 um
   * - Top global route
     - 0 gcells over capacity
     - 0
     - 0
   * - Power, lane / top
     - 17.35 / 87.30 mW
     - 18.84 / 94.02 mW
     - 17.16 / 86.45 mW
   * - IR, lane / top
     - 0.029% / 0.249%
     - 0.039% / 0.255%
     - 0.037% / 0.317%
   * - Mutants, lane / top
     - 28, 19 of 20 / 26, 16 of 20
     - the same
     - the same
   * - Spare clusters, lane / top
     - 30 / 16
     - 31 / 16
     - 31 / 22

The top's mutant check, which the command could not decide at releases 1.2
to 1.5 (survivor 19), passes on the new RTL's draw at both grades, and the
global routes of both released tops have no gcell over capacity. The lane of
the 1,480 um strip is release 1.6's, cell for cell: its RTL is the same.

Clean runs and CI
-----------------

Each configuration was built from an empty build folder in a clean clone
and signed off by ``make signoff`` (``GRADE=125``, ``STRIP=1480``). The
clones of fa672bf (115 MHz and the strip) and 628f7ea (125 MHz) ran the
sign-off in the tree, whose case files were then those that the bench tree
now gives; the clones of 4f1fbcf (115 MHz and the strip) ran it in the bench
tree. Every one gave SIGNOFF PASS at both levels with the record check
against ``runs/signoff.csv`` (lane 29 checks, top 30)::

    SIGNOFF PASS rect_lane_125: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS gatun_rect_125: 30 passed; not applicable: lock, frozen, rebuilt, faults

and each GDS equals the record runs' (lane / top: 115 MHz ``0a654c43`` /
``f49d75f8``, 125 MHz ``cf083414`` / ``ade71574``, strip ``cdb90e98`` /
``b1c95095``; the strip's lane is release 1.6's, cell for cell). ``signoff
lock`` in the project passes. CI passed from a clean clone of 4f1fbcf with
an empty HOME in 2,092 s, beside three clean sign-off runs.

Own checks
----------

The own checks were run with each configuration's clean runs, and in the
clones' record runs before them. What finished before this record was
written:

- 1,480 um strip: all 15 pass in the record run (``OWN CHECKS PASS``, the
  stricter antenna deck on the top GDS took 2,621 s); in the bench tree of
  4f1fbcf the first 13 pass, the two antenna decks were still running.
- 115 MHz: in the bench tree of 4f1fbcf the first 20 pass, from the
  floorplan checks to the clock enable monitor and its bad input; in the
  record run the long-pause bench, the random-start probe and its bad input,
  the antenna bad input and the lane's stricter antenna deck pass too, and in
  the clone of fa672bf the restart flag check, its bad input and the
  stricter antenna deck on the top GDS (the same GDS as 4f1fbcf's). The rough
  descent is open (listed).
- 125 MHz (628f7ea): every check that finished passes but the three listed
  rows (``own_125:lane_floorplan``, ``own_125:top_floorplan``,
  ``own_125:top_route``), from the floorplan checks to the lane's stricter
  antenna deck; the top's stricter antenna deck, the restart flag check and
  its bad input and the rough descent were still to run.

``make GRADE=125 handoff`` gathered 30 files and a manifest. The other two
configurations' hand-off, ``signoff run --release`` and the kit's extra DRC
rules were not run on the new layouts.
