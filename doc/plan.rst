Gatun-RECT design plan
======================

Gatun-RECT is the descent-image rectifier of the lander navigation
processor. The map-matching correlator sends it ground points, and for each
one it finds the pushbroom camera line in which the point was seen, projects
the point across track to a column, reads the 4 x 4 raw neighborhood around
that place from a rolling line cache, and returns the pixel resampled by
cubic convolution. Results leave in the order in which the points came. The
block is built in IHP SG13G2 for 115 MHz and sits as a strip between the
navigation CPU cluster (north) and the correlator (south).

This plan is the specification's design part: levels, data flow, clocking,
floorplan, and the sizes and margins that follow. What is seen at the ports,
the arithmetic of a result and every ordering rule are in the Gatun-RECT
interface document, which a testbench can be written from.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Level
     - Module
     - Contents
   * - top
     - ``gatun_rect``
     - point dealer, pose broadcast, capture and FIFO, row writer, line cache
       (eight 512x64 SRAMs), fetch arbiter and aligner, reorder buffer,
       register ring, reset and clock control, the camera PHY black box
   * - lane partition
     - ``rect_lane``
     - point queue, Newton engine, pose tables (two 256x64 SRAMs),
       projection divider, fetch port, cubic-convolution kernel, result port;
       four copies, ``u_lane0`` to ``u_lane3``, hardened once
   * - PHY
     - ``cam_phy``
     - camera receiver from the analog team; we write its LEF, Liberty and
       simulation model

Data flow
---------

A point enters through the ``gp_*`` skid buffer. The dealer gives it the next
of 64 result tags and hands it to lane ``j mod 4``, strictly in turn, so the
lane that a point lands in is fixed by its position in the stream.

In the lane the point waits in a two-entry queue for its iteration context.
Each lane has four contexts, and point ``k`` of the lane always uses context
``k mod 4``. The initial line guess is the final line of the point that used
the context before, so a guess never depends on which point happened to
finish first. Each iteration interpolates the pose between two samples of
the lane's position and attitude tables, forms the along-track axis of the
camera to second order in the attitude angles, takes the along-track
distance of the point from the camera's sensor plane, and steps the line by
that distance times the camera model's ``RATE`` (lines per ground unit). This
is Newton's method with the slope taken from the camera model instead of the
derivative of the interpolated pose, because the platform's along-track
speed changes little within a strip and the slope then needs no divider.
The iteration stops once the step is below 1/64 line, or after four.

The converged point is projected across track. Its column is
``CENTER + FOCAL * num / den``, where ``num`` and ``den`` are the point's
coordinates along the cross-track and viewing axes, so each point needs one
division. A radix-4 divider shared by the lane's contexts gives it in about
ten cycles, well inside the 20 cycles that a lane has for each point.

The lane then asks the top for the 4 x 4 window. The fetch arbiter grants one
access per cycle, checks the window rule against the row writer's position,
and reads all eight line-cache banks at once. Each pair of banks picks its
row's four pixels, the aligner orders the rows, and the 128-bit window goes
back to the lane, which applies the separable cubic kernel and sends the
result with its tag. The reorder buffer releases results in tag order on
``pix_*``.

The camera side runs on the PHY's forwarded 25 MHz clock. Capture registers
pixel pairs on its falling edge, packs eight pixels into a 64-bit word and
passes words through a Gray-pointer FIFO into the core domain. The row
writer counts lines and words and writes the rolling 16-line window.

Throughput and the iteration mix
--------------------------------

The camera delivers 2,048 pixels per line at 10 kHz, 20.5 Mpx/s. The four
lanes must take one point per five core cycles together (23 Mpx/s at
115 MHz, 12% above the camera), so each lane has 20 cycles per point.

Counting products per point from the arithmetic in the interface document:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Work
     - Products
     - When
   * - pose interpolation (six fields)
     - 6
     - every iteration
   * - squares of yaw and pitch
     - 2
     - every iteration
   * - along-track distance (dot product)
     - 3
     - every iteration
   * - step (distance times ``RATE``)
     - 1
     - every iteration
   * - remaining angle products
     - 4
     - once
   * - cross-track and viewing distances
     - 6
     - once
   * - ``FOCAL`` times the cross-track distance
     - 1
     - once

That is 12 products per iteration and 11 per point. At two iterations a
point takes 35 products, against the 60 that three multipliers give in 20
cycles. The kernel has its own small multipliers and the division its own
divider, so neither takes a slot. Because the iteration stops at four, a
point never needs more than 12 x 4 + 11 = 59 of the 60 products, and a
count of products cannot show a shortfall.

What bounds a lane is its slots. The multipliers serve the lane's four
contexts in turn, one context in each cycle, and a lane therefore spends
about one cycle on each slot of its points. An iteration takes seven slots
at ``NEWTON_MULTS`` = 3 and six at 4, two fewer when it stays on the pose
samples of the iteration before, and the projection three more (two at 4).
The interface document (Iteration mix) describes the workload's two
descents, with the mean iterations that the reference model
(``model/mix.py``) gives and the cycles per point that a lane alone took.
Four lanes give a pixel in a quarter of that time.

.. list-table::
   :header-rows: 1

   * - Descent
     - Mean iterations
     - ``NEWTON_MULTS`` = 3, cycles a point / a pixel
     - ``NEWTON_MULTS`` = 4, cycles a point / a pixel
   * - smooth
     - 2.79
     - 17.3 / 4.3
     - 13.5 / 3.4
   * - rough
     - 4.00
     - 23.4 / 5.85
     - 18.4 / 4.6

So at three multipliers the lanes keep one pixel per five cycles on the
smooth descent, and the testbench's workload run, which flies it, measures
4.40 cycles a pixel. On the rough descent every point takes four iterations,
and the lanes need about 5.9 cycles a pixel, which misses the
specification's throughput target of one pixel per five cycles. The
testbench's run on the rough descent (``make gatun_rect-rough-throughput``)
measures 5.93 cycles a pixel, about 19.4 Mpx/s at 115 MHz, below the
camera's 20.5 Mpx/s.
At four multipliers the rough descent needs 4.6 cycles a pixel.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 14 26 16 16 28

   * - Clock
     - Source
     - ``func``
     - ``shift``
     - Reset
   * - ``clk``
     - port ``clk``
     - 8.695 ns
     - 40 ns
     - ``rst_n``
   * - ``cam_clk``
     - pin ``u_phy/rx_clk``; ``clk`` through the test clock mux when
       ``test_mode`` is 1
     - 40 ns
     - uses ``clk``
     - ``cam_rst_n``
   * - ``ring_clk``
     - port ``ring_clk``
     - 50 ns
     - 40 ns
     - ``ring_rst_n``

The three clocks are asynchronous to each other. Crossings are the capture
FIFO's Gray pointers and words (capture to core), the four-phase handshake
of the register ring (ring to core and back), ``PHY_ENABLE`` into the core,
the camera-model registers (static while points are in flight, by the
dealer's drain rule), and the resets. Each crossing has a two-flop
synchronizer behind a wrapper, and its timing is bounded at one core period
without hold checks.

The capture registers sample on the falling edge of ``cam_clk``. The PHY's
data changes 1.0 to 4.0 ns after the rising edge, so at the falling edge
(20 ns) setup has 16 ns and hold 21 ns, whatever the insertion delay of the
short capture tree.

Each domain's own reset is asserted asynchronously and released through a
two-flop synchronizer. A reset reaches another domain only as a synchronous
clear through that domain's synchronizer, so a running domain never sees a
register cleared between its edges. In ``test_mode`` the synchronizers are
bypassed and scan controls every reset.

Speed grades
------------

The specification's design runs ``clk`` at 8.695 ns (115 MHz), and
``make`` builds it by default. A faster grade runs the same RTL with
``clk`` at 8.0 ns (125 MHz), built with ``make GRADE=125``. The camera and
ring clocks, scan shift at 25 MHz, the edges' delays in ns, the ring's 40%
and every other target stay as they are. The setup uncertainty stays at
0.261 ns, 3.3% of the faster period. The grade has its own design
descriptions, constraints by mode, flow settings and sign-off
configurations, all named with ``_125``, and its own build folders and
lane views. Only the lane's port budgets are set again for 8.0 ns
(integration notes, Partition budgets), and the top's flow bounds the scan
enable's paths into the capture domain by the shift period (run record
R16).

The 1,480 um strip
------------------

A second chip places the rectifier between neighbours that leave a strip at
most 1,480 um tall, against the 1,602.72 um of the released strip. The
derivative for it keeps the function, both levels, 115 MHz and every target
of the specification, and changes only the outline: the lanes become lower
and longer, and the top longer. It is built from the same RTL as the
released strip, with the same spare cell step.
``make STRIP=1480`` builds it from its own design descriptions, flow
settings and sign-off configurations, all named with ``_s1480``, into its
own build folders. The constraints are those of the 115 MHz design.

Height. The strip is two lanes, the 40 um channel between them and a 20 um
margin at the north and south edges, rounded up to whole rows of 3.78 um. A
lane of 183 rows (698.52 um or more) gives a strip of 1,477.98 um, 2 um under the
bound, and one of 700 um gives 1,481.76 um, over it. We take 182 rows: the
lane is 694.8 um tall (a 3.78 um margin below the rows and 3.06 um above),
and the strip 1,470.42 um (389 rows), 9.58 um under the bound.

Lane width. The lane's floorplan sizes the core from the netlist as before.
At the released netlist's 601,637 um2 of cells after scan and repair and
186,361 um2 of SRAM, 52% needs 1,515,381 um2 of core, which at 687.96 um of
rows is 2,202.72 um wide (4,589 sites). With its 3.36 um margins the lane
is 2,209.44 x 694.8 um, or 1,535,119 um2, which is 8,081 um2 (0.52%) under
the specification's lane outline of 1,543,200 um2. The floorplan computes
the outline from the netlist as built, and the run records give the
figures. The core is sized from the
function's cells, as in release 1.4, so the lane places a little over 52%
with its spare cells (about 4,200 um2); the floorplan check holds the placed
lane, spares included, between 51.0% and 52.5%. The two pose
SRAMs still lie side by side along the outer long edge (1,589 um of the
2,202.72 um core).

Top. The center keeps its widths: a 140 um corridor beside each lane pair,
two SRAM columns of 784.48 um and the 340.2 um spine, 2,188.96 um in all.
The strip is 415 + 2 x 2,209.44 + 2,188.96 + 20 = 7,042.84 um wide, 7,043.04
um in whole sites, so 7,043.04 x 1,470.42 um (4.79:1), or 10,356,227 um2,
which is 357,973 um2 under the specification's strip of 10,714,200 um2. The
center moves 188.16 um east with the longer west lanes, so every lane pin
is as far from the spine as before. Each SRAM column keeps its two pairs at
the north and south edges, and the column's middle between them, which
carries lane buses and their repeaters, shrinks from 477.36 um to 345.06
um. The PHY stays against the west edge, centered on the lanes' channel at
735.21 um, with its 15 um keep-out.

Lane pins. The lane's 432 pins share its east edge less 10 um at each
corner, 674.8 um against 740 um, or 1.56 um a pin against 1.71 um. Metal3
has 1,606 tracks along that edge.

Power grid. The TopMetal2 straps (10 um at an 80 um pitch) run the length
of the strip and are fed at both ends, as before: 18 pairs over 7,043 um
against 20 pairs over 6,667 um. The drop along a strap fed at both ends
grows with the current per strap and the strap's length, so the top's drop
of 0.23% (release 1.4) should become about 0.23% x 20/18 x 7,043/6,667 =
0.27%, against its share of 2%. The lane's grid is built per lane as before. The lanes' channel holds one
strap of the pattern (VDD), and the grid draws a VSS strap of 2.5 um along
the channel, 5.5 um from it, since the kit asks 5 um beside a TopMetal2 line
wider than 2.5 um (run record R20).
The PHY and its VDDA feeds do not change.

Spare cells. The mix is release 1.4's, and so are the distances but two:
every lane cell within 200 um of a cluster, every top cell within 600 um of
a cluster and of a spare register. Release 1.4's lane had its farthest cell
1,215 um from a spare register, at the west end, and the lane is 188 um
longer, so the reach to a spare register is 1,500 um. The channel between
the west lanes is 2,209.44 um long, so a cell at its middle is 1,104.72 um
from either end; with no cluster within 100 um of an end (below), 20 um to
the channel's side, 20 um for legalization and the 150 um kept for repair's
repeaters, the channel reach is 1,400 um instead of 1,250 um. The floorplan
checks hold these distances.

What the derivative designs out. Three faults of release 1.4's layouts (run
record R18) come from its floorplan, and the derivative avoids them from its
first floorplan:

- The global route's only gcell over capacity at 115 MHz lay where the west
  SRAM column's edge left a gcell (7.2 um, 15 vertical tracks) with 1.64 um
  of its width. The columns are 108.96 gcells wide, so both long edges
  cannot lie on gcell lines, and the two cut gcells share 7.52 um. Every
  gcell that an edge of a line-cache SRAM cuts must keep at least 3.6 um
  open beside it (7 or 8 tracks), across and up. Each column moves by less
  than a gcell toward the spine, and each pair by less than a gcell toward
  the strip's middle, to the nearest place that meets this.
- At 125 MHz the tightest gcell lay at the mouth of the channel between
  lanes 0 and 1, 40 um from a spare cluster placed there to serve the
  channel. No spare cluster may stand within 100 um of the ends of a channel
  between two macros (the lanes' channels, and the gaps of 40 um or less
  between SRAMs).
- At 125 MHz the top's side of the lanes' ``cam_stopped`` input came out
  over its share after the spare cells moved its wire. The register that
  drives the four pins (in the pose broadcast) is held in a 20 um box at the
  middle of the four pins, so that the four wires are about equally long.

Budgets. The lane's port budgets are those of the 115 MHz design, fixed
before the lane was built. Every lane pin stays 924.5 um across from the
spine, and each vertical leg is shorter than before, so the new shape moves
no share toward the top. A share that the derivative's flat timing disputes
is mended on the top's side, by placement or repeaters, since new budgets
would mean a second lane build in an outline 0.5% under its goal.

Power. Release 1.4's lane drew 17.63 mW over the busy span against its
goal of 17.78 mW, a margin of 0.8%, and the longer lane's clock tree and
wires may take it. The lane's power is priced by its own sign-off before
the top is built. If it falls short, the reserve is fewer spare registers
away from a leaf of the tree.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Memory
     - Macro
     - Organization
   * - position and attitude tables
     - 256x64, two per lane
     - slot ``s mod 256`` holds sample ``s``; 256 samples of eight lines
       cover 2,048 lines (0.2 s)
   * - line cache
     - 512x64, eight in the top
     - 16 lines x 2,048 pixels; bank (line mod 4, word even/odd); address
       ((line div 4) mod 4, word div 2)

Any 4 x 4 window meets each line-mod-4 bank once and needs at most two
neighbouring 8-pixel words of each line, one even and one odd, so one read
of all eight banks serves it. The 512x64's clock-to-output is 6.4 to 6.6 ns
at the slow corner, which leaves about 1.4 ns of the 8.695 ns period, so
every SRAM output goes straight into a register beside the macro.

Fetch round trip
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 1
     - request wire from the lane's request register to the arbiter's input
       register
   * - 2
     - grant, window check, bank address
   * - 3
     - SRAM read into the bank registers beside the macros
   * - 4
     - byte select in each pair's channel
   * - 5
     - row order in the aligner
   * - 6
     - return wire into the lane's window register

Six cycles against the bound of eight; the two spare cycles are kept for the
return bus to the far lanes if placement shows that one cycle of wire is not
enough.

Floorplan
---------

The strip was planned at about 6,100 x 1,280 um (4.8:1), with lanes of
1,850 x 600 um; the text and sketch below are that plan, and the layout as
built follows it with the sizes in "As built" at the end of this section.
The final outline comes from the placed lane at 52% utilization once the RTL
is frozen.

::

   north (CPU cluster): pose, ring, clk, test pins over the center
   +------+------------------------+-----------------------+------------------------+
   | PHY  | lane 0 (R0)            | SRAM pair | spine     | lane 2 (MY)            |
   |      | SRAMs along north edge | SRAM pair | arbiter   | SRAMs along north edge |
   |      +------------------------+ ......... | aligner   +------------------------+
   |      | lane 1 (MX)            | SRAM pair | reorder   | lane 3 (R180)          |
   |      | SRAMs along south edge | SRAM pair | dealer    | SRAMs along south edge |
   +------+------------------------+-----------------------+------------------------+
   south (correlator): gp and pix pins under the center

- West column, about 415 um: the PHY (300 x 400 um) against the west edge,
  centered on the channel between lanes 0 and 1, with its 15 um keep-out
  as a placement blockage; capture, FIFO and row writer just east of it.
  The row writer's bus runs in two register stages along the channel to the
  spine.
- Lanes of about 1,850 x 600 um, pins on the short edge facing the center;
  lanes 1 and 3 are mirrored so that every lane's pins face the spine.
  Channels between lanes 0 and 1, and between 2 and 3, are at most 40 um.
- Center, about 1,910 um: two columns of four 512x64 SRAMs (784 x 191 um
  each), as facing pairs with their pins toward a 160 um channel, and the
  spine of at least 300 um between the columns with the arbiter, aligner,
  dealer, reorder buffer and pose register. Lane buses cross the SRAM
  columns on Metal5, which the SRAMs leave free.

As built
~~~~~~~~

The lane came out at 30,330 cells rather than 17,000 (run records R01, R08
and R09), and the floorplan grew with it; the arrangement is the plan's. Sizes
are those of the placed top (``make gatun_rect-check`` prints the outline,
spine and fences), from the outline of run record R14, which the lane's clock
gates made 4.8 um shorter than the frozen outline of run record R08:

- Strip 6,666.72 x 1,602.72 um (4.16:1), with a 20 um margin at the north,
  south and east edges.
- Lanes 2,021.28 x 760 um, two high on each side with a 40 um channel
  between them; the west lanes start at 415 um, after the PHY column, and
  the east lanes end 20 um from the east edge.
- Center 2,188.96 um wide: a 140 um corridor beside each lane pair, two
  SRAM columns 784.48 um wide, and a spine of 340.20 um between them. Each
  column holds two facing pairs of 784.48 x 191.34 um SRAMs with a 160 um
  channel between the two SRAMs of a pair, one pair at the south edge and
  one at the north, and the column's middle (477 um) free for cells.
- The row writer's far registers are fenced in the channel between the
  west lanes, and the capture, FIFO and writer's near registers in the west
  column.
- Each lane's reset stage stands in a 20 um box 10 um out from the lane's
  ``rst_n`` pin, in the corridor.

One thing differs from the plan's text: the lane buses cross the SRAM
columns in the pair channels and the column's middle, below Metal5, because
their repeaters can stand only where there are rows (run record R05). The
pair channels were widened from 80 um to 160 um for the same reason
(run record R05, DR-2).

Lane area
~~~~~~~~~

The planned size is 30,330 cells at ``NEWTON_MULTS`` = 3 (30,251 with the
clock gates of the power recovery), against the first
estimate of 17,000. The difference is in the datapath width (run record
R01): positions keep nine fraction bits, so the three shared multipliers
are 24 x 34 bits (about 10,500 cells), and the four iteration contexts with
their pipeline hold about 9,700 cells of registers and selection. Nothing
was padded or cut to reach either figure. The count was 30,580 at RTL
freeze; synthesis has since named the array bits as the RTL check reads
them (run record R09) and meets the final port budgets (R08), which moved it
by less than 1%.

The outline is sized from the netlist. After the scan swap the lane's cells
take 565,077 um2 at the floorplan, and placement's repair adds 6.47%, as it
did on the placed lane of the frozen RTL (605,135 um2 against 568,334 um2,
run record R06). The two 256x64 SRAMs take 2 x 784.48 x 118.78 = 186,361
um2. At 52% utilization that is (601,637 + 186,361) / 0.52 = 1,515,381 um2
of core, which at the strip's 752.22 um of rows is 2,014.56 um wide (rounded
up to the site), so the lane is 2,021.28 x 760 um with its 3.36 um margins,
or 1.536 mm2, and places at 52.0% (run record R14). The first estimate,
17,000 cells, gave about 390,000 um2 of placed cells and a lane of 1,850 x
600 um (1.11 mm2). The SRAMs lie side by side along the outer long edge
(1,589 um of the 2,024).

Power
-----

Lanes route signals on Metal1 to Metal5 and use TopMetal1 only for their
grid: Metal1 rails, Metal5 straps across the SRAMs' Metal4 supply pins, and
TopMetal1 straps that are the lane's supply pins. The top adds TopMetal2
straps over the whole strip, fed at both ends. The PHY's VDDA and VSSA are
on TopMetal2 over the PHY, fed from their own points on the west edge and
never joined to VDD or VSS.

The static drop limit of 3% per core rail is shared: 1% in the lane and 2%
in the top, since the drops add. VDDA's 2% is shared 0.5% to the top's
straps and 1.5% to the PHY, as its abstract's notes say.

Power recovery
~~~~~~~~~~~~~~

Release 1.1 priced the workload at 11.95 mW a lane and 61.64 mW for the
strip (typical corner, sign-off power check). Run record R13 breaks that
down. In the lane, 1,245 of the 5,108 flops were clocked in every cycle and
took 6.20 mW, while the 3,863 behind the 63 gates of release 1.1 took 0.27
mW. The clock tree took 3.75 mW, of which 3.32 mW lay in the 227 buffers
between the root and the gates or ungated flops, and only 0.43 mW in the
724 buffers below the gates. Logic and data buffers took 1.6 mW. In the top's
own logic 828 flops on the core clock had no gate (4.01 mW; the figure of 835
first stated could not be reproduced, R13) and its tree took 3.62 mW. A flop clocked in every cycle costs about 5 uW, and one behind a
closed gate under 0.1 uW, so the recovery lies in gating those flops and in
the part of the tree that feeds them.

Each register group that shares an enable gets one ``clock_gate``, and no
group has fewer than ten flops (the line cache's pair stage). The enable of a group is either exact, so
that it is high in every cycle in which a register of the group can change
and the registers hold the same values as before in every cycle, or it is
the valid of the stage that reads the group, where the registers then hold
a stale value in cycles that nothing reads. The shares below are the
cycles with the enable high over all twelve bench runs, from the clock
enable monitor (R13), which also fails a run when an exact group changes
while its enable is low.

.. list-table:: Lane gates
   :header-rows: 1
   :widths: 26 8 38 10 10

   * - Group
     - Flops
     - Enable
     - Kind
     - Share, %
   * - multiplier operands (3 x 58)
     - 174
     - ``issue_valid``
     - stage
     - 5.8
   * - multiplier products
     - 174
     - ``pipe_valid[0]``
     - stage
     - 5.8
   * - kernel row pass
     - 81
     - ``rows_active``
     - stage
     - 1.2
   * - kernel row sum
     - 34
     - ``horizontal_valid``
     - stage
     - 1.2
   * - kernel column pass
     - 34
     - ``sum_valid``
     - stage
     - 1.2
   * - kernel total
     - 33
     - ``vertical_valid``
     - exact
     - 1.2
   * - kernel result word
     - 38
     - last row of the column pass
     - exact
     - 0.3
   * - line of each context (4 x 26)
     - 104
     - first sample check, or step write-back when not stopped
     - exact
     - 0.3
   * - divider working registers
     - 48
     - point taken, or dividing
     - exact
     - 3.0
   * - divider result
     - 52
     - result taken
     - exact
     - 0.3
   * - fetch request address
     - 31
     - request raised
     - exact
     - 0.3
   * - pose counts
     - 58
     - restart or pose write
     - exact
     - 0.2
   * - result port word
     - 38
     - queue to port
     - exact
     - 0.3
   * - camera model (4 x 16)
     - 64
     - port differs from register
     - exact
     - 0.0
   * - point pin register
     - 78
     - ``pt_valid`` and ``pt_ready`` (was ``pt_ready``)
     - stage
     - 0.3
   * - pose pin register
     - 73
     - ``pose_valid`` and ``pose_ready`` (was ``pose_ready``)
     - stage
     - 0.2

.. list-table:: Top gates
   :header-rows: 1
   :widths: 26 8 38 10 10

   * - Group
     - Flops
     - Enable
     - Kind
     - Share, %
   * - reorder landing word of each lane (4 x 34)
     - 136
     - the lane's ``res_valid``
     - exact
     - 0.3
   * - reorder valid bits of each lane's bank (4 x 16)
     - 64
     - a result lands in the bank, or the head leaves it
     - exact
     - 0.6
   * - reorder head
     - 70
     - tag released
     - exact
     - 1.2
   * - arbiter held request of each lane (4 x 31)
     - 124
     - request accepted
     - exact
     - 0.3
   * - arbiter grant word
     - 27
     - grant
     - stage
     - 1.2
   * - line cache bank stage
     - 26
     - ``grant_valid``
     - stage
     - 1.2
   * - line cache pair stage
     - 10
     - ``bank_valid``
     - stage
     - 1.2
   * - row writer position
     - 54
     - write committed
     - exact
     - 4.8
   * - row writer oldest line
     - 20
     - write committed in the cycle before
     - exact
     - 4.8
   * - camera model (4 x 16)
     - 64
     - ring write to the register
     - exact
     - 0.0
   * - pose error count
     - 16
     - counted error
     - exact
     - 0.0
   * - pose broadcast newest sample
     - 19
     - restart, or a word written into all lanes
     - exact
     - 0.2

That is 1,114 lane flops behind 20 new gates (the pin registers keep their
gates, with the narrower enable) and 630 top flops behind 24 new gates.
At these shares nearly all of the 6.20 mW and 4.03 mW of those flops should
go, with the part of the trees that fed them, since the root then drives
gates and a few hundred flops instead of the whole register set. We
expected the lane to come well under the first goal of 9.5 mW over the
whole run and the top's own logic under 7.04 mW. The remaining ungated flops are single control bits,
state, counters and the pin registers of one-bit ports, none in a group of
eight or more with a shared enable, except the pose broadcast's landing of
the oldest line (17 flops), which would need a compare on a path that
already crosses the strip.

Cost. A gate is 30.8 um2, and where the enable replaces a hold
multiplexer (18.1 um2 a flop) area falls. The lane's scan netlist went from
565,953 to 565,077 um2, so the lane is 2.4 um narrower (the floorplan's own
derivation, 52% at placement), and the strip, with two lanes in each row,
4.8 um.

Timing of the enables. The gate's latch closes at the rising edge of its
own clock pin, which is earlier than the flops' by the tree below the gate
(about 0.7 ns at the slow corner), so an enable has that much less than the
period. Enables from registers in the same block settle with several
nanoseconds to spare. The tightest is the camera model's, whose ports
arrive at 70% of the period by the lane's budget. One gate across the 64
bits left 8 ps in the flow, so each register has its own gate over a 16-bit
compare (0.42 ns in the flow). The point pin register's enable comes from
``pt_valid`` at half the period, and the pose pin register's from
``pose_valid`` at 75% of it, which leaves about 1.2 ns for the wire, the AND
and the latch's setup. In the top the arbiter's request gates take
``fetch_req_valid`` and the reorder buffer's landing gates ``res_valid``, both
straight from lane ports across the strip, and the grant gate takes the end of
the window check and round-robin. All of these are timed at the gate's latch
by the sign-off's timing at both levels and by flat timing (R14).

Port registers. Several of the lane's 432 port registers now stand behind
a gate (the request address, the result word, the pin registers and the
camera model). The tree builder balances their branches against the rest,
and the flow's port-skew report and the sign-off's skew check at port
registers hold them to the budgets as before.

Scan and reset. Gated flops still shift, because the wrapper's test enable
is ``scan_en``. Every new gate also opens while its reset is asserted. In
silicon the asynchronous clear acts regardless, but in simulation a reset
that is already low when the clock starts gives no edge, so a closed gate
would leave its registers at their start values (the reorder buffer's head
assertion failed on exactly that in the first run).

Operand isolation and SRAM enables. The multipliers' operands now hold the
last issue's values between issues, so the arrays do not toggle then. Logic
and data buffers take 1.6 mW in the lane and 0.4 mW in the top, and the SRAMs
are enabled only for an access and take under 0.3 mW together, so no
isolation was added.

Which cycles are priced. The workload run has 109,530 cycles, of which the
points occupy only about 8,250 (the run waits for the camera's first frame).
The shares above are averages over whole runs, so inside the busy span they
are about 13 times higher: the multipliers are then open in nearly every
cycle and the divider in about half. Since release 1.2 the sign-off's power
check prices the busy span alone, from the first point accepted to the last
result as the workload run prints them, because an integrator budgets the
chip on sustained operation; the camera path, the line cache and every lane
work there (R15). The goals are restated on that span, derived as at first:
the lane 20% below release 1.1's 22.23 mW, so 17.78 mW, and the top four
such lanes, its own cells 20% below their 11.85 mW and the PHY and
line-cache SRAMs as release 1.1 measured them there, 89.2 mW. The whole-run
figures (4.12 and 26.64 mW) stay in the integration notes as rows of their
own (``make power-whole-run``).

Check of the cycle behaviour. Besides the bench, the port traces of the top
and of every lane were compared cycle by cycle with those of release 1.1
over all twelve bench runs, and were equal (run record R14). The function
has changed since (the result word of an unconverged point, the ring's
handshake), so the comparison is no longer run.

Test
----

Both levels are full scan with ``sg13g2_sdfrbpq`` flops, stitched by
location after the first placement. Each lane has two chains; the top has
the capture domain's chain (falling-edge capture flops at its head, so no
falling flop follows a rising one in the same shift cycle), the ring
domain's chain and two core chains. Shift runs at 25 MHz on ``clk``, and on
``ring_clk`` for the ring domain. No chain ends on a synchronizer's first
stage. Clock gates are ``sg13g2_slgcp_1`` behind a wrapper with the test
enable on ``scan_en``. The spare registers are plain ``sg13g2_dfrbpq_1``
flops that join no chain, so scan neither shifts nor observes them; they
hold 0 and drive nothing.

Spare cells
-----------

Both levels carry clusters of spare cells in their base layers, so that a
late change of the logic can be made in the metal layers alone. They are
placed by ``flow/lib/spares.tcl`` after the scan chains are stitched and
before repair and the clock tree, and they sit in the whitespace that the
outline already leaves: the outline is still derived from the function's
cells.

Each cluster holds the functions that the levels' netlists use most, and
what a change most often needs besides. In the final netlists of release 1.3
the lane's most common logic cells are ``a22oi_1`` (4,142), ``inv_1``
(3,192), ``o21ai_1`` (3,035), ``nand2_1`` (2,662), ``nor2_1`` (2,108) and
``xnor2_1`` (1,758, against 1,257 ``xor2_1``); the top's own logic ranks
them the same way. A cluster is:

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - Role
     - Cell
     - Why
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - the commonest two-input gates; any function can be built from either
   * - ``inv_0``, ``inv_1``
     - ``sg13g2_inv_1``
     - polarity fixes, the commonest change
   * - ``aoi``
     - ``sg13g2_a22oi_1``
     - the most used cell of both levels
   * - ``oai``
     - ``sg13g2_o21ai_1``
     - the most used OR-AND-invert
   * - ``mux``
     - ``sg13g2_mux2_1``
     - a select or a hold path in one cell
   * - ``xnor``
     - ``sg13g2_xnor2_1``
     - compares and parity; more used than ``xor2_1``
   * - ``buf``
     - ``sg13g2_buf_4``
     - a middle drive for a new or longer net
   * - ``flop``, in some clusters
     - ``sg13g2_dfrbpq_1``
     - the register that synthesis maps every flop to before the scan swap,
       with its asynchronous reset
   * - ``diode_0``, ``diode_1``
     - ``sg13g2_antennanp``
     - an antenna mend without a new cell
   * - ``tie_low_0`` to ``tie_low_2``, ``tie_high``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - every input of the cluster, eight at most on each tie

A cluster has 16 cells and 181.4 um2 with a register, 14 cells and 125.2
um2 without one. Every input of a gate or a diode and the register's data
input are tied low through the cluster's own ties, and the register's reset
is tied high, so the register holds 0. No output is
connected. The gates, ties and diodes are ``dont_touch``, so repair leaves
them alone. The register is not, because the tree builder stops on a
``dont_touch`` register: its clock pin is on ``clk`` ahead of every clock
gate, and the tree builder balances it with the other ungated registers.
It joins no scan chain, since the step runs after stitching.

Instances are named ``spare_NN_ROLE`` and their tie nets ``spare_NN_low_K``
and ``spare_NN_high``, so a change finds them by name or by query.

Count and spread
~~~~~~~~~~~~~~~~

The number of clusters follows from a distance target: every function cell
must lie within a stated Manhattan distance of a cluster's center, so that
a rewired net stays short. The step puts candidate sites on a checkerboard
lattice whose pitch equals the radius, which covers the plane at that
distance, drops sites that fall on a macro, its halo or a channel or that
reach no cell, and then adds a site at the free place nearest to each cell
still out of reach. It tries eight offsets of the lattice and keeps the one
with the fewest sites. The radius is the target less 20 um, which leaves
room for legalization.

- Lane: 200 um. The lane's cells fill the rows below the SRAMs and the
  east end, 2,015 x 752 um, which takes 30 clusters (436 cells at 115 MHz,
  1.3% of the lane's 35,000 placed cells, 4,206 um2 or 0.28 points of
  utilization).
- Top: 600 um. The top's own cells lie in the west column, in the
  corridors, pair channels and middle of the SRAM columns, and in the
  spine, which takes 18 clusters at 115 MHz and 17 at 125 MHz (1.1% of
  the top's 25,000 placed cells). The sites fall where those cells are: by the capture and
  row writer in the west column, beside the lanes' pins in the corridors,
  along the spine by the arbiter, aligner, dealer and reorder buffer's
  output stage, and by the pose registers and the ring.
- No cluster goes in a channel of at most 40 um between two lanes or
  between a lane and the die's edge, or in the PHY's keep-out. The row
  writer's far registers and the repeaters in those channels are served
  from the channels' ends, within 1,250 um: a channel is up to 2,021 um
  long, so a cell midway is about 1,010 um from either end. Repair adds
  repeaters there after the spares go in, so the step covers the channels'
  cells 150 um nearer, which brings clusters to their ends.

Spare registers are fewer than the clusters. Each one takes its clock from
``clk`` ahead of every clock gate, and after the power recovery's clock
gates ``clk`` itself reaches only about 215 sinks in a lane (its clock
gates, the few ungated registers and the SRAMs), most of them in the east
half. A spare register far from those sinks gets a branch of its own, which
the tree builder then balances with the rest. With a register in every
cluster the lane drew 17.815 mW against its goal of 17.78 mW, and with
registers spread to keep every cell within 400 um of one, 17.835 mW: the
tree had up to 1,056 buffers and ten levels against 937 and eight (run
record R18). So in the lane a cluster holds a register only where a sink
of ``clk`` stands within 100 um of it, and the spare register joins a leaf
that is there anyway: 8 of 30 clusters at 115 MHz and 10 at 125 MHz, with
every function cell within 1,300 um of one, the west end being farthest
from the tree's own sinks. The top's power goal leaves room for such
branches, so there a register goes wherever one is needed to keep every
function cell within 600 um of a spare register, in the serving cluster
nearest to a sink of ``clk``.

The floorplan checks (``make rect_lane-check`` in CI, ``make
gatun_rect-check``) hold each cluster's mix, the count (0.8% to 1.6% of the
function's cells), the distances to a cluster and to a spare register, the
ties, the open outputs, and each spare register's clock, traced to ``clk``
through buffers alone, and its place off every chain. ``make spares-bad-input`` shows them failing on a cluster
moved 1 mm and on an open input.

Using a spare
~~~~~~~~~~~~~

A metal-only change picks the cluster nearest to the nets it joins, cuts
the chosen cell's inputs from the tie net on Metal1 and Via1, and routes
the new connections; unused spares stay tied. A new register takes the
cluster's ``flop``, whose clock is already on the balanced tree. A net that
breaks the antenna rule after the change takes one of the cluster's diodes.

RTL freeze
----------

The RTL was frozen at commit 639fb8e. Both levels were routed and signed
off from it, and the results that followed (run records R05 and R06) called
for layout and testbench changes only. A later RTL change needs a reason
from a report, a review finding or a failing test, named in its commit and
in a run record. One such change followed: the lanes' reset stages in the
top (commit 1a08053), whose reason is the top's worst setup path in R07 and
which was reviewed before it was built (DR-19 to DR-21, run record R08). A
second is the power recovery's clock gates at both levels (commits 92bca3e
and 29a748a), whose reason is the breakdown of run record R13 and whose
review is DR-22 to DR-29; it leaves every port as it was in every cycle
(run record R14).

The freeze fixed the outline from the placed lane of 639fb8e, which was
49.0% used on 2,154.24 x 760 um. At 52% that netlist needed a lane of
2,030.40 x 760 um and a strip of 6,684.96 x 1,602.72 um (4.17:1), which the
limits now hold as goals. The lane as built is 9.12 um narrower (see Lane
area).

