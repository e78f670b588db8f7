Gatun-RECT interface
====================

Gatun-RECT takes ground points from the map-matching correlator, finds the
camera line and column at which each point was seen, and returns the camera's
pixel there, resampled by cubic convolution, in the order in which the points
arrived. This page gives what is seen at the ports and registers of the top
(``gatun_rect``) and of the lane partition (``rect_lane``), with every number
that a testbench needs. The reference model in ``model/`` follows it bit for
bit.

Conventions
-----------

Every field is two's complement where it is called signed. ``a >>> n`` is an
arithmetic shift right, which rounds toward minus infinity. ``clamp(x, lo, hi)``
limits ``x`` to the closed range. A line position is held in units of 1/64
line, called ``t``, in 26 unsigned bits (20 integer bits, 6 fraction bits).
Ground coordinates are in ground units (gu) of 1/64 m. Angles are in units of
2^-22 rad. A "valid/ready" port moves one word in every cycle in which both
are high at the rising edge of ``clk``.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - core clock, 115 MHz (8.695 ns); 25 MHz in scan shift
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``cam_rst_n``
     - in
     - async
     - capture reset, active low
   * - ``gp_valid``, ``gp_ready``
     - in, out
     - ``clk``
     - ground point stream handshake
   * - ``gp_data[71:0]``
     - in
     - ``clk``
     - ground point: ``[23:0]`` X (along track), ``[47:24]`` Y (cross track),
       ``[71:48]`` Z (up), each signed, in gu
   * - ``pix_valid``, ``pix_ready``
     - out, in
     - ``clk``
     - pixel stream handshake
   * - ``pix_data[31:0]``
     - out
     - ``clk``
     - result word (see Result word)
   * - ``pose_valid``, ``pose_ready``
     - in, out
     - ``clk``
     - pose stream handshake
   * - ``pose_data[63:0]``
     - in
     - ``clk``
     - one table word of one pose sample (see Pose stream)
   * - ``pose_index[7:0]``
     - in
     - ``clk``
     - table slot, the sample number modulo 256
   * - ``pose_table``
     - in
     - ``clk``
     - 0 for the position table, 1 for the attitude table
   * - ``ring_clk``
     - in
     -
     - register ring clock, 20 MHz (50 ns)
   * - ``ring_rst_n``
     - in
     - async
     - register ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - ``ring_clk``
     - register ring input, one byte per cycle
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - ``ring_clk``
     - register ring output, one byte per cycle
   * - ``test_mode``
     - in
     - static
     - 1 in every test mode: bypasses the reset synchronizers, selects ``clk``
       for the capture domain and holds the PHY disabled
   * - ``scan_en``
     - in
     - static
     - scan shift enable
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, out
     - ``clk``, ``ring_clk``
     - scan chains (see Test)

Pixels and ground points are on the south edge, pose, ring, clock, resets and
test ports on the north edge.

Ground point stream
-------------------

A point is accepted when ``gp_valid`` and ``gp_ready`` are both high. Points
are numbered in the order of acceptance from the end of the last core reset.
Point ``j`` goes to lane ``j mod 4`` with result tag ``j mod 64``. When that
lane cannot take it, the dealer waits and never skips to another lane.

A point holds its tag from its acceptance until its result leaves the reorder
buffer for the output register of ``pix_data``, which holds up to two results.
The dealer sees the tag free again one cycle later. ``gp_ready`` is low while
all 64 tags are held, while a camera-model write is waiting to be applied, and
while ``rst_n`` or its synchronizer holds the core in reset. With
``pix_ready`` held low the top therefore accepts exactly 66 points. When a
camera-model write starts to wait, ``gp_ready`` can stay high for one more
cycle, and a point accepted then is drained like the others before the write
is applied.

The dealer offers a point to its lane with ``pt_valid`` for one cycle and
checks the lane's ``pt_ready``, registered at the spine, in the next. A point
that was not taken is offered again. So ``pt_valid`` is never high in two
cycles in a row, and a lane takes at most one point every two cycles.

Pixel stream
------------

Every accepted point gives exactly one result word on ``pix_data``, in the
order in which the points were accepted, whatever order the lanes finish in.
``pix_valid`` stays high with the same word until ``pix_ready`` takes it.

Result word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - ``[7:0]``
     - resampled pixel value; 0 when bit 8 is set
   * - ``[8]``
     - miss: no pixel, for the reason in bit 11, from the window, or because
       the point did not converge (bit 9), since its line is then not known
       to 1/64 line
   * - ``[9]``
     - not converged: four iterations ended without a step below 1/64 line
   * - ``[10]``
     - off swath: the projected column lies outside the image or the point is
       not in front of the camera; the pixel repeats the edge column
   * - ``[11]``
     - stopped: a pose sample was missing at a camera stop, was already
       overwritten, or the strip restarted before the point was fetched
       (bit 8 is then set too)
   * - ``[13:12]``
     - number of iterations evaluated, minus one
   * - ``[15:14]``
     - 0
   * - ``[31:16]``
     - integer part of the final line, low 16 bits

Pose stream
-----------

The camera's position and attitude are sampled once every eight lines. Sample
``s`` belongs to lines ``8s`` to ``8s + 7``. Each sample has two 64-bit words,
one for each table, sent in either order, with ``pose_index = s mod 256``:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bits
     - Position table (``pose_table`` = 0)
     - Attitude table (``pose_table`` = 1)
   * - ``[20:0]``
     - X, signed, gu
     - roll, signed, 2^-22 rad
   * - ``[41:21]``
     - Y, signed, gu
     - pitch, signed, 2^-22 rad
   * - ``[62:42]``
     - Z, signed, gu
     - yaw, signed, 2^-22 rad
   * - ``[63]``
     - 0
     - 0

Samples come in order. The top counts the newest sample whose two words are
both written (``N``, a 17-bit sample number). The next write must carry
``pose_index = (N + 1) mod 256``; a word with any other index is accepted,
dropped, and counted in the ``POSE_ERRORS`` register. Writing one table of
sample ``N + 1`` again before the other arrives replaces the first word.

Accepted words wait in the top and are checked one at a time, in the order of
acceptance, against ``N`` as it stands when the word's turn comes. A good word
is written into all four lanes in one cycle once every lane's ``pose_ready``
was high in the cycle before. A lane that did not take it in that cycle is
offered it again alone, one cycle in every two, until it does, and the next
word waits for it. ``N`` counts a sample once all four lanes hold both of its
words.

At a strip restart (see Camera and line cache) ``N`` becomes ``SAMPLE0 - 1``,
so the first sample of a strip is ``SAMPLE0`` and belongs to the strip's first
line, ``8 * SAMPLE0``. Words that were accepted but not yet written are dropped
at the restart and not counted. A strip ends at sample 131,071 (line
1,048,575) at the latest.

``pose_ready`` is low

- while no frame is active (before the first frame start, after a frame ends,
  and while the camera is stopped), so that a new strip's samples are never
  taken for the old one;
- while the write would overwrite, in slot ``(N + 1) mod 256``, sample
  ``N - 255`` and a point in any lane whose iteration reads that sample or a
  later one still needs it;
- while the word at the port could overwrite a sample that the oldest line of
  the window still needs, which holds while ``(oldest line) div 8 <= S - 256``,
  compared modulo 2^17. ``S`` is the highest sample that the word can fill,
  ``N + 1 + (k + h) div 2``, where ``k`` counts the words accepted and not
  yet written or dropped, and ``h`` is 1 while one table of sample ``N + 1``
  is written, so ``S = N + 1`` when no word waits;
- during reset of the core and for two cycles after a strip restart.

For example, in a strip with ``SAMPLE0 = 250``, a word that follows both
words of sample 505 fills sample 506 and would overwrite sample 250, which
lines 2,000 to 2,007 read. It is held at the port until the oldest line of
the window is 2,008 (line 2,023 fully written, or the first word of line
2,024 written), even while ``N`` is still 504 and the words of sample 505 wait
in the top.

The top sees these conditions up to three cycles late, so a word can be
accepted just after one of them has arisen. Such a word waits in the top and
is written only when the lanes and the window allow it.

A point on line ``L`` reads samples ``L div 8`` and ``L div 8 + 1``, so the
pose for lines ``8s`` onward must arrive before the points of line ``8s - 8``
are computed. With the correlator asking for lines up to the newest written
one, sample ``s`` must be accepted before the camera writes line ``8s - 8``:
the pose stream must lead the camera by at least 8 lines (0.8 ms at 10 kHz).
A later sample makes points wait for it, which costs throughput but changes no
result.

Camera and line cache
---------------------

The PHY sends pixel pairs on its forwarded clock ``cam_clk`` (25 MHz):
``rx_data[7:0]`` is the even pixel and ``rx_data[15:8]`` the next odd one,
while ``rx_line_valid`` is high; a line is 1,024 pairs (2,048 pixels).
``rx_frame_valid`` is high for the whole frame. The capture registers these
on the falling edge of ``cam_clk``, packs eight pixels into a 64-bit word
(pixel ``8w + i`` of a line in bits ``[8i+7:8i]`` of word ``w``), marks the
first word of each line and the first word of a frame, and passes the words
through an asynchronous FIFO to the row writer.

A pair is taken while ``rx_line_valid`` and ``rx_frame_valid`` are both high.
A line starts with the first pair taken after ``rx_line_valid`` was low, and a
partial word left from the line before is dropped. A frame starts with the
first word after ``rx_frame_valid`` rises. The capture registers sample
both valids in every cycle, also while the capture path is in reset or held in
clear, and a frame start needs ``rx_frame_valid`` low in the cycle before. So
a frame that rises in the first cycle after the capture path leaves a reset is
taken, and one that was already running then is not (see Resets). The fall of
``rx_frame_valid`` passes through the FIFO behind the last word of the frame.

The row writer keeps the strip's line count. At a frame start it begins a new
strip: the first line of the frame is line ``8 * SAMPLE0``, and each later
line start adds one. After any reset, the writer drops words until the next
frame start. A line with fewer than 256 words ends at the next line start; a
word beyond the 256th of a line is dropped. While the PHY enable register is
0 the writer drops every word, and a frame cut by a PHY disable is not
resumed when the PHY is enabled again.

The writer's position is its line ``W`` and the number ``V`` (0 to 256) of
words written into it. Word ``w`` of line ``r`` is

- present when ``W - 16 < r < W``, or ``r = W`` and ``w < V``, or
  ``r = W - 16`` and ``w >= V``;
- overwritten when ``r < W - 16``, or ``r = W - 16`` and ``w < V``;
- not yet written otherwise.

For example, with ``W = 57`` and ``V = 30`` word 100 of line 41 is still
present, while word 10 of line 41 and every word of line 40 are overwritten.
Lines count modulo 2^20: a line ``r`` is ahead of ``W`` when
``(r - W) mod 2^20`` is below 2^19, and behind it otherwise.

Lines before the strip's first line do not exist and are replaced by it (see
Fetch). The camera is stopped while the PHY enable register is 0, from a
reset of either domain until the next frame start, and from the end of a
frame (``rx_frame_valid`` falls) until the next frame start. The stop at the
end of a frame takes effect behind the frame's last word, so a request that
waits for a word of the last line is read once that word is written.
``cam_stopped`` is high, and ``frame_active`` low, while the camera is
stopped.

Strip restart
~~~~~~~~~~~~~

When the writer takes a frame start word:

- every held fetch request, and every point that has not yet been granted its
  fetch, ends with bits 8 and 11 set;
- every lane drops its pose samples (``N = SAMPLE0 - 1``) and sets its
  initial guesses to the strip's first line, whatever the points that the
  restart ends;
- all old lines are gone: a line before the new first line is replaced by
  it, and a later one counts as not yet written in the new strip.

Points accepted in the eight cycles around the restart may end either way.
``strip_restart`` is high for one cycle, the cycle after the frame start word
is written. A fetch request that the arbiter accepts in that cycle or in the
seven cycles after it also ends as a miss, because it may have been issued
for the old strip, so a lane must not ask for a line of the new strip in that
time.

Fetch
~~~~~

A lane fetches the 4 x 4 neighborhood of line ``R`` and column ``C`` (the
integer parts of its final line and column): lines ``R - 1`` to ``R + 2`` and
columns ``C - 1`` to ``C + 2``, where a line before the strip's first line is
replaced by the first line and a column outside 0 to 2,047 by the nearest
edge column. The neighborhood covers one or two words of each of its four
lines (one where its four columns lie in one word, as for ``C = 1`` or
``C = 2047``).

- If any of these words is overwritten, the fetch ends as a miss (bit 8).
- Else, if any is not yet written, the request is held until all are present
  (then it is read) or the camera stops (then it ends as a miss).
- Else it is read.

A fetch that meets a write of the same line in the same cycle sees the line
cache as left by every write granted before it. The arbiter grants one access
per cycle. The row writer has priority, and the lanes share the rest
round-robin. Without contention the fetch returns its window, registered
inside the lane, 6 cycles after its request register is loaded; the bound
is 8 cycles. A miss takes a grant like a read and returns as many cycles
after it.

The arbiter holds one request per lane. ``fetch_req_ready`` is high while the
lane has no request in the arbiter, and low while the core is in reset.
``fetch_rsp_valid`` is high for one cycle for each request, in one lane at a
time, and ``fetch_rsp_data`` holds the window only in that cycle and only
when ``fetch_rsp_miss`` is low. From a core reset until the next frame start
the line cache has no lines, and every fetch ends as a miss.

Result computation
------------------

This is the arithmetic of one point in a lane. Every intermediate value has
the width given, and the model follows it bit for bit.

Initial guess
~~~~~~~~~~~~~

A lane takes points in its arrival order and gives point ``k`` to its
iteration context ``k mod 4``, waiting until the context is free. The initial
guess ``g`` of point ``k`` is the final line ``t`` (below) of point ``k - 4``
of the same lane, the previous point of that context. After a core reset or a
strip restart, it is ``512 * SAMPLE0`` (the strip's first line), with
``SAMPLE0`` as it stands when the point takes its guess. So the result
of every point is fixed by the points before it in its lane, and never by
timing.

Before the first pose read, a guess that lies before the oldest sample that
the table still holds is raised to it: ``t_1 = max(g, 512 * (N - 255))``,
where ``N`` is the lane's newest complete sample at that moment. In normal
traffic this never acts; after a pause of more than 2,048 lines it does, and
the point's low result bits then depend on when ``N`` was read.

``N`` and every comparison with it are signed. ``N`` is -1 before the first
sample of a strip that starts at sample 0, and while ``N`` is below 255 no slot
counts as overwritten and the raise does not act.

A slot holds sample ``N - 255`` whole only until the first word of sample
``N + 1`` is written into it. While one word of sample ``N + 1`` is written
and the other is not, a lane therefore takes ``N - 254`` as the oldest sample,
both in the raise and in step 1 of an iteration that reads the tables. This
can only act after a pause, where the result already depends on when ``N``
was read.

Iteration
~~~~~~~~~

For ``i = 1, 2, 3, 4``, at line ``t_i``:

1. ``s = t_i >> 9`` and ``f = t_i & 511``. If ``s < N - 255``, the sample was
   overwritten: the point ends with bits 8 and 11. If ``s + 1 > N``, the point
   waits for the sample; if the camera stops or the strip restarts first, it
   ends with bits 8 and 11. A point that ends in this step has the count
   ``i``, bits 9 and 10 clear and the final line ``t = t_i``, which is also
   the guess of the next point of its context.
2. Interpolate the attitude fields ``q`` (roll, pitch, yaw) of samples ``s``
   and ``s + 1`` as ``q = q_s + (((q_{s+1} - q_s) * f) >>> 9)``. The
   difference has 22 bits, the product 31 bits, and the result fits 21 bits.
   The position fields (X, Y, Z) are interpolated exactly, in units of
   1/512 gu, as ``512 * q_s + (q_{s+1} - q_s) * f`` (30 bits).
3. ``dx = 512 * G_x - X``, ``dy = 512 * G_y - Y``, ``dz = 512 * G_z - Z``
   (34 bits each, in 1/512 gu).
4. ``pp = (yaw * yaw) >>> 22``, ``tt = (pitch * pitch) >>> 22``;
   ``a_x = 4194304 - ((pp + tt) >>> 1)``, ``a_y = yaw``, ``a_z = -pitch``.
5. ``v = (a_x * dx + a_y * dy + a_z * dz) >>> 22``, the sum exact, then
   saturated to 24 signed bits. This is the along-track distance in 1/512 gu.
6. ``step = v * RATE`` (``RATE`` is 16 unsigned bits, the product 40 bits).
   One unit of ``t`` (1/64 line) is 2^17 in ``step``.
7. If ``-2^17 < step < 2^17``, the step is below 1/64 line and the point has
   converged: ``t = t_i`` and the iteration count is ``i``.
8. Otherwise ``t_{i+1} = clamp(t_i + (step >>> 17), 512 * SAMPLE0, 2^26 - 1)``.
   After the fourth iteration the point has not converged: ``t = t_5``, the
   count is 4 and bit 9 is set.

We keep nine fraction bits of the position because one gu is 1.5625 lines at
the reset ``RATE``. With whole gu in ``X`` and ``v``, the along-track distance
moves in steps of one gu, and the iteration stops anywhere within 1.5 lines of
the true line. On the testbench workload (see Iteration mix) that left the
final line 0.46 lines off at the median and 1.37 lines at worst, against 0.04
lines at worst with the fraction bits. The clamp's lower bound keeps the
iteration inside the strip, because the samples before ``SAMPLE0`` were
dropped at the restart.

Projection
~~~~~~~~~~

With the fields interpolated at the last evaluated line ``t_i``, and ``pp``,
``tt`` from step 4:

- ``rr = (roll * roll) >>> 22``, ``pr = (pitch * roll) >>> 22``,
  ``yr = (yaw * roll) >>> 22``, ``yp = (yaw * pitch) >>> 22``;
- cross-track axis ``c = (pr - yaw, 4194304 - ((pp + rr) >>> 1), roll)``;
- camera axis ``z = (pitch + yr, yp - roll, 4194304 - ((tt + rr) >>> 1))``;
- ``num = (c_x * dx + c_y * dy + c_z * dz) >>> 31``, saturated to 26 signed
  bits (gu);
- ``den = -(z_x * dx + z_y * dy + z_z * dz) >>> 31`` (the sum negated before
  the shift), saturated to 26 signed bits (gu).

If ``den <= 0`` the point is off swath (bit 10) and ``col = 0``. Otherwise
``p = num * FOCAL * 4`` (44 signed bits) and ``q = |p| div den``, with the
sign of ``p``. If ``|q| >= 2^18``, the point is off swath with ``col = 0`` for
``p < 0`` and ``col = 131008`` otherwise. Else ``col = CENTER * 4 + q``; a
``col`` below 0 becomes 0 and one above 131,008 (column 2,047) becomes
131,008, each with bit 10. ``col`` is in units of 1/64 pixel. An off-swath
point has no column fraction, so its pixel is exactly that of the edge column.

Kernel
~~~~~~

``R = t >> 6``, ``fy = t & 63``, ``C = col >> 6``, ``fx = col & 63``. For a
fraction ``f``, the cubic convolution weights (Keys, a = -1/2) scaled by
2^19 are

- ``W0 = -f^3 + 128 f^2 - 4096 f``
- ``W1 = 3 f^3 - 320 f^2 + 524288``
- ``W2 = -3 f^3 + 256 f^2 + 4096 f``
- ``W3 = f^3 - 64 f^2``

and the weights used are ``w_k = (W_k + 256) >>> 9`` for ``k = 0, 2, 3`` and
``w_1 = 1024 - w_0 - w_2 - w_3`` (12 signed bits, sum 1024). With the window
pixel ``p[r][c]`` at line ``R - 1 + r`` and column ``C - 1 + c``:

- ``h[r] = sum over c of p[r][c] * wx[c]`` (20 signed bits)
- ``v = sum over r of h[r] * wy[r]`` (33 signed bits)
- pixel = ``clamp((v + 2^19) >>> 20, 0, 255)``

A miss from the fetch gives pixel 0 with bit 8.

Iteration mix
~~~~~~~~~~~~~

Each iteration takes 12 products (six interpolations, two squares, three
terms of ``v`` and the step) and each point 11 more for the projection
(four angle products, six terms of ``num`` and ``den``, and ``FOCAL``). With
``NEWTON_MULTS = 3`` a lane has 60 products in the 20 cycles that it may
spend on a point on average, and 80 with 4.

The reference model gives the mix below on the testbench workload, one patch
of map points on each of two descents. Both descents fly the same path, given
in gu as functions of the strip line ``L``:

- ``X = 0.64 L + 20 sin(2 pi L / 30000 + 0.3)``
- ``Y = 40 + 30 sin(2 pi L / 26000 + 1.1)``
- ``Z = 51200 + 25 sin(2 pi L / 34000 + 2.0)`` (800 m)

They differ in their attitude. Each angle is ``A sin(2 pi L / P + phase)``,
and its rate at line 13, the middle of the patch, is given at 10,000 lines a
second.

.. list-table::
   :header-rows: 1

   * - Descent
     - Angle
     - ``A``, mrad
     - ``P``, lines
     - Phase, rad
     - Rate at line 13, mrad/s
   * - smooth
     - roll
     - 3.0
     - 24,000
     - 0.5
     - 6.9
   * - smooth
     - pitch
     - 2.5
     - 20,000
     - 0
     - 7.9
   * - smooth
     - yaw
     - 1.5
     - 30,000
     - 0.2
     - 3.1
   * - rough
     - roll
     - 5.0
     - 6,000
     - 0.5
     - 45.6
   * - rough
     - pitch
     - 4.0
     - 8,000
     - 0
     - 31.4
   * - rough
     - yaw
     - 3.0
     - 10,000
     - 0.2
     - 18.4

Pose sample ``s`` is the camera's position and attitude at line ``8s``,
rounded to whole gu and to units of 2^-22 rad, and the tables hold samples 0
to 255 (``N = 255``). The ground lies at the height ``160 sin(X / 900 + 0.4)
cos(Y / 2300) + 0.004 Y`` (gu). The points are the map grid, with rows at
every gu of X, points at the multiples of 25 gu (about one pixel) in Y, and Z
the ground's height rounded to whole gu. The patch holds the grid points that
a floating-point solution on the same pose samples sees in lines 8 to 18 and
columns 864 to 1,184, in map order (X rising, then Y). The camera model
registers hold their reset values. Point ``j`` of the patch takes the final
line of point ``j - 16`` as its guess (see Initial guess), and the first 16
points take line 0.

.. list-table::
   :header-rows: 1

   * - Descent
     - Points
     - 2 iterations
     - 3
     - 4
     - Not converged
     - Mean
     - Products
   * - smooth
     - 1,877
     - 456
     - 1,362
     - 59
     - 4
     - 2.79
     - 44.5
   * - rough
     - 1,485
     - 0
     - 0
     - 1,485
     - 576
     - 4.00
     - 59.0

No point converges in one iteration, because its guess comes from the point
16 places earlier in map order, about 0.2 lines away, and the first step
leaves a residue of a few units of ``t``. The smooth descent uses 74% of the
products of three multipliers. The rough one uses 98% of three (74% of
four), and 39% of its points end not converged, because the step takes
``RATE`` as the whole along-track rate while the pitch rate adds 0.16 gu per
line at this altitude, a quarter of the motion.

The multipliers of a lane serve its four contexts in turn, so a context has
one slot of all of them in every four cycles. An iteration takes seven slots
of its context (six with ``NEWTON_MULTS = 4``), two of them to read samples
``s`` and ``s + 1``, and two fewer when ``s`` is the same as in the iteration
before. The projection takes three more slots (two with ``NEWTON_MULTS =
4``), during which the next point of the context already reads its samples.
On the two descents above, a lane alone took the cycles per point below, with
fetches returning after 6 cycles and the result port always ready.

.. list-table::
   :header-rows: 1

   * - Descent
     - ``NEWTON_MULTS = 3``
     - ``NEWTON_MULTS = 4``
   * - smooth
     - 17.3
     - 13.5
   * - rough
     - 23.4
     - 18.4

So three multipliers keep up with the smooth descent but not with the rough
one, which needs one point in 20 cycles from each lane.

Registers
---------

The register ring is a daisy chain of nodes on ``ring_clk``. A packet is
three bytes on consecutive cycles with ``ring_in_valid`` high: a command byte
(bit 7: 1 for a write; bits 6..0: the register address), then the data's high
and low bytes. Each node delays the bytes by one ring cycle; ``ring_out``
gives the packet four cycles after ``ring_in``, a read's data bytes replaced
by the register's value and a write's passed on unchanged. Bytes with
``ring_in_valid`` low are passed on and change nothing. An address that no
register has is passed on unchanged and starts no handshake.

A packet ends after its low byte or at a cycle with ``ring_in_valid`` low,
and the next valid byte is a command. So packets can follow one another
without an idle cycle, and a packet cut short changes no register. The two
data bytes of a read come from one value of the register, taken as the high
byte passes its node, and a read cut after its high byte still has that byte
replaced. From ``ring_in`` on, the nodes hold ``PHY_ENABLE``, ``PHY_TRIM``,
``RING_STATUS`` with ``CORE_RDATA``, and the core registers. Writes to
read-only registers change nothing, and bits that the table does not name
read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``PHY_ENABLE``
     - RW
     - 0
     - bit 0: PHY enable
   * - 0x01
     - ``PHY_TRIM``
     - RW
     - 0
     - bits 7..0: PHY trim; the PHY takes a change only while disabled
   * - 0x02
     - ``RING_STATUS``
     - R
     - 0
     - bit 0: core access busy; bit 1: core access lost (sticky, cleared by
       this read); bit 2: core read data valid
   * - 0x03
     - ``CORE_RDATA``
     - R
     - 0
     - value of the last completed read of a core register
   * - 0x10
     - ``RATE``
     - RW core
     - 25600
     - 1/64 lines per gu, times 256 (1.5625 lines per gu)
   * - 0x11
     - ``FOCAL``
     - RW core
     - 32768
     - focal length in 1/16 pixel (2,048 pixels)
   * - 0x12
     - ``CENTER``
     - RW core
     - 16384
     - principal point column in 1/16 pixel (1,024)
   * - 0x13
     - ``SAMPLE0``
     - RW core
     - 0
     - first pose sample of a strip, whose first line is ``8 * SAMPLE0``;
       it must change only while the camera is stopped
   * - 0x14
     - ``POSE_ERRORS``
     - R core
     - 0
     - pose words dropped for a wrong index, saturating
   * - 0x15
     - ``LINE``
     - R core
     - 0
     - the writer's line, low 16 bits
   * - 0x16
     - ``NEWEST_SAMPLE``
     - R core
     - 0xFFFF
     - the newest complete pose sample, low 16 bits

The PHY's trim pins are a register of their own, which follows ``PHY_TRIM``
at every ``ring_clk`` edge across which the PHY's enable pin stays 0. A trim
written while the PHY is disabled reaches the pins at the write's own edge.
One written while it is enabled waits, and reaches the pins at the first edge
after ``PHY_ENABLE`` is cleared, one ring clock after the enable pin falls. A
write that sets ``PHY_ENABLE`` leaves the pins as they were at its edge. A
ring read of ``PHY_TRIM`` returns the register, not the pins. In
``test_mode`` the enable pin is 0, so the trim pins follow the register at
every edge.

Core registers (0x10 to 0x16) live in the core domain and are reached through
a four-phase handshake from the ring domain. A write packet starts the
handshake at once. The top then stops dealing points, lets the outstanding
tags drain, applies the write when none is outstanding, acknowledges it, and
deals again. A read packet starts the handshake and passes the packet on with
its data bytes unchanged; the value lands in ``CORE_RDATA`` and sets bit 2 of
``RING_STATUS``. A core packet that arrives while the handshake is busy is
passed on unchanged, not applied, and sets bit 1. After a core reset the core
registers hold their reset values, and a ring read then returns them.

A write to ``POSE_ERRORS``, ``LINE`` or ``NEWEST_SAMPLE`` starts no handshake
and is not counted as lost. Bit 0 of ``RING_STATUS`` is set from the start of
a core access until both sides of the handshake are idle again, a few ring
cycles for a read, and bit 2 is cleared when the next core access starts. A
core packet that arrives while the ring sees the core in reset also sets
bit 1. A lost packet starts no access, and changes neither bit 2 nor
``CORE_RDATA``. An access that a core reset cuts short sets bit 1 as well,
and ``CORE_RDATA`` then keeps its value, unless the core side had already
answered a read, which then completes with the value read before the reset.
A read of ``RING_STATUS`` clears bit 1 only when the read completes (its low
byte has passed the node, one ring cycle after the value was taken), and
then only the loss that its returned value showed. A loss in or after the
cycle in which the value was taken stays set.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
through a two-flop synchronizer in the domain. A reset reaches another domain
only as a synchronous clear, asserted and released through that domain's
synchronizer, so no register of a running domain is cleared between its clock
edges. In ``test_mode`` the synchronizers are bypassed.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - Effect
   * - ``rst_n``
     - Clears the core: dealer, lanes, line cache control, reorder buffer,
       core registers (to their reset values), pose counts. Clears both sides
       of the capture FIFO, the packer and the row writer, and the core side
       of the ring handshake. The line cache then has no lines until the next
       frame start, and the rest of a frame in progress is dropped.
       ``gp_ready``, ``pose_ready`` and ``pix_valid`` are low from the first
       cycle of the reset until the core is out of it.
       The ring's own registers (``PHY_ENABLE``, ``PHY_TRIM``, bit 2 of
       ``RING_STATUS`` and ``CORE_RDATA``) keep their values. A ring access
       to a core register during the reset, or one that the reset cuts
       short, is counted as lost.
   * - ``cam_rst_n``
     - Clears the capture, packer, both sides of the FIFO and the row writer.
       This is a camera stop, and the next frame start is a strip restart.
       The line cache keeps its lines and the writer its position (``W``,
       ``V``), so words already present can still be fetched. Points and the
       pose tables are otherwise untouched.
   * - ``ring_rst_n``
     - Clears the ring nodes and the ring side of the handshake, and the core
       side of the handshake through its synchronizer. A core access in
       progress is dropped, or applied whole when the core side has already
       taken it (up to two ``clk`` edges after the reset), and never applied
       half-way. The ring side then shows nothing of it. ``PHY_ENABLE`` clears at
       once and ``PHY_TRIM`` two ring clocks later, so the PHY is disabled
       before its trim changes.

The first transfer after a reset ends is taken normally: a point, pose word or
ring packet offered in the first cycle in which the port is ready again is
accepted and processed as in any other cycle.

The lanes leave a core reset one ``clk`` cycle after the rest of the core.
Each lane's ``rst_n`` comes from a register of its own beside the lane,
which the port ``rst_n`` clears at once and which takes the core
synchronizer's output one cycle later. Counted in rising edges of ``clk``
after ``rst_n`` rises, the core's registers take their first new value at
the third edge and the lanes' at the fourth. Nothing changes at the top's
ports. A point accepted in the first cycle in which ``gp_ready`` is high
again reaches its lane after the lane has left reset.

Each reset must be held low for at least 150 ns, three ring clock cycles, so
that the synchronizer of every domain it reaches sees it. The ring clock must
run during a ring reset, because ``PHY_TRIM`` clears on its second edge.

The capture path leaves a ``cam_rst_n`` reset at the second rising edge of
``cam_clk`` after ``cam_rst_n`` rises (the third when it rises close to an
edge). A frame whose ``rx_frame_valid`` rises after that edge is taken and
starts a new strip, while one that rose before it is not. The core side sees
the capture reset through its own synchronizer and holds the FIFO's read side
and the row writer in clear until the capture side has seen that clear. Words
captured in the meantime wait in the FIFO, which holds eight, and are then
delivered in order.

After ``rst_n`` the capture side's write pointer and packer are held in clear
from when its synchronizer sees the core's clear until it sees that clear end.
The core ends its clear once the capture side has acknowledged it, so the
capture path runs again a few ``cam_clk`` cycles after the core leaves its
reset. The acknowledge needs ``cam_clk``, so after a core reset with the PHY
clock stopped the camera stays stopped until the clock runs again.

Words in the FIFO at a reset of either domain are dropped, and no word is read
twice.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Meeting
     - Outcome
   * - two lanes fetch from one bank in one cycle
     - one grant per cycle; the writer first, then the lanes round-robin
       from the one after the last granted; the other waits
   * - the writer and a fetch on one line
     - the window rule at grant time decides; a read sees every write
       granted before it
   * - a fetch and a strip restart
     - a request held at the restart, or accepted in the eight cycles from
       its pulse, ends as a miss
   * - a request waiting for a word, and the end of the frame
     - the end follows the frame's last word, so the request is read if its
       words came, and ends as a miss otherwise
   * - a request waiting for a word, and a PHY disable or a capture reset
     - the request ends as a miss, and words not yet written are dropped
   * - a pose write and a read of the same sample
     - cannot meet: only sample ``N + 1`` is written, and only samples up to
       ``N`` are read; ``pose_ready`` holds off a write into a sample still
       read
   * - a ring write to the camera model while points are in flight
     - the dealer stops and the write is applied once no tag is outstanding
   * - a point at ``gp_*`` in the cycle a camera-model write starts to wait
     - the point may still be accepted, and it is drained before the write
       is applied
   * - a strip restart while accepted pose words wait in the top
     - the words are dropped and not counted in ``POSE_ERRORS``
   * - a lost core access and a read of ``RING_STATUS``
     - the read shows only a loss from before it took its value, and a
       later loss stays set
   * - a ring write to ``PHY_TRIM`` while the PHY is enabled
     - the register changes, and the PHY takes the new trim only when
       disabled (its model flags an enabled change as an error)
   * - results finishing in two lanes in one cycle
     - order free: the reorder buffer releases them by tag

Test
----

Both levels are full scan with ``sg13g2_sdfrbpq`` flops. ``scan_in[i]`` and
``scan_out[i]`` join chain ``i``: chains 0 to 7 are the lanes' own (lane
``n`` has chains ``2n`` and ``2n + 1``), chain 8 is the capture domain with
the falling-edge capture flops at its head, chain 9 is the ring domain, and
chains 10 and 11 are the rest of the top. In ``test_mode`` the capture domain
is clocked by ``clk`` and the PHY enable pin is held at 0.

Test mode at the ports
~~~~~~~~~~~~~~~~~~~~~~

With ``test_mode`` high and ``scan_en`` low the design runs its functions,
but every reset is released on another path than in functional mode: the
three reset synchronizers and the lanes' reset stages pass their reset port
straight through. ``test_mode`` changes only while every reset is held. Edges
are counted as rising edges of the port's clock after the reset port rises,
the first being edge 1.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - First transfer in test mode
   * - ``rst_n``
     - The core's registers and the four lanes' take their first new value
       together at edge 1 of ``clk`` (in functional mode the core's at edge 3
       and the lanes' at edge 4). ``gp_ready`` is high from edge 1, so a
       point offered in the first cycle is accepted at edge 2. It is point
       0, and goes to lane 0. ``pose_ready`` stays low for as long as
       ``test_mode`` is high, because the PHY is disabled, no frame is active
       and the camera counts as stopped (see Pose stream); a pose word
       offered then is never taken. A ring access to a core register from
       the first ring cycle after the release is applied or read as in any
       other cycle, and a read returns the reset values.
   * - ``ring_rst_n``
     - The ring's registers take their first new value at edge 1 of
       ``ring_clk`` (in functional mode at edge 3). A packet whose command
       byte is on ``ring_in`` at edge 1 is taken, and leaves ``ring_out``
       four cycles later as in any other cycle.
   * - ``cam_rst_n``
     - The capture path runs on ``clk`` from edge 1, but the PHY is disabled,
       so no word arrives and no port takes a transfer from it. A point, a
       pose word or a ring packet offered in the first cycle after
       ``cam_rst_n`` rises is treated as in any other cycle.

With the camera stopped, every point ends at the first check of step 1 of
its first iteration (see Iteration) as a stopped miss: bits 8 and 11, count
1, pixel 0, and the final line ``8 * SAMPLE0`` of its initial guess. A tester
compares every output in every cycle, so the timing is fixed too. Each lane
serves its contexts in turn from its reset, and all four lanes leave reset
at edge 1, so their slots are in step. Point ``j`` after the reset goes to
lane ``j mod 4`` and to context ``c = (j div 4) mod 4`` of that lane. With
``pix_ready`` high and no other point in the core, its result is taken at
the first edge ``r``, counted from the release of ``rst_n``, that is at
least 20 edges after the edge that accepted it and has
``r mod 4 = (c + 1) mod 4``. For example, point 0, accepted at
edge 2, is taken at edge 25, and point 2, accepted alone at edge 84, at
edge 105. Points that meet in the core keep their results in order, as in
functional mode.

Lane ports
----------

Every lane port is registered inside the lane next to its pin. Widths
follow the top's.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - ``pt_valid``, ``pt_ready``
     - in, out
     - point handshake; ``pt_ready`` is the two-entry queue's space
   * - ``pt_data[71:0]``, ``pt_tag[5:0]``
     - in
     - ground point and its result tag
   * - ``pose_valid``, ``pose_ready``
     - in, out
     - pose write; the top writes all four lanes in one cycle, when every
       lane is ready. A lane is not ready while the write would overwrite a
       sample that one of its points may still read
   * - ``pose_data[63:0]``, ``pose_index[7:0]``, ``pose_table``
     - in
     - as at the top, index already checked
   * - ``strip_restart``
     - in
     - one-cycle pulse at a strip restart
   * - ``cam_stopped``
     - in
     - the camera is stopped
   * - ``cfg_rate[15:0]``, ``cfg_focal[15:0]``, ``cfg_center[15:0]``, ``cfg_sample0[15:0]``
     - in
     - camera model, static while any point is in flight
   * - ``fetch_req_valid``, ``fetch_req_ready``
     - out, in
     - fetch request; one outstanding per lane
   * - ``fetch_req_line[19:0]``, ``fetch_req_col[10:0]``
     - out
     - ``R`` and ``C`` of the neighborhood
   * - ``fetch_rsp_valid``, ``fetch_rsp_miss``
     - in
     - fetch return, one cycle, always taken
   * - ``fetch_rsp_data[127:0]``
     - in
     - pixel ``p[r][c]`` in bits ``[8*(4r+c)+7 : 8*(4r+c)]``
   * - ``res_valid``, ``res_ready``
     - out, in
     - result handshake
   * - ``res_data[31:0]``, ``res_tag[5:0]``
     - out
     - result word and its tag
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - clock, reset, test
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - the lane's two scan chains

``scan_out`` is 0 in the RTL, and the chains are joined in the layout.

``rst_n`` is released on a rising edge of ``clk``, one cycle after the top's
core logic leaves reset. While it is low the top offers the lane no point
and no pose word, and drives no ``strip_restart`` and no fetch return, so
the lane never has to refuse a transfer without a ready.

Point queue
~~~~~~~~~~~

A point moves when ``pt_valid`` and ``pt_ready`` are both high. The lane
keeps up to two points in its queue and takes them into its contexts in
order. A point that finds both entries taken waits in the pin registers, so
``pt_ready``, which is set a cycle ahead, stays high while an entry is free
and falls only when both are taken and a point may be waiting.

Pose writes
~~~~~~~~~~~

A pose word moves when ``pose_valid`` and ``pose_ready`` are both high, and
is written into its table in the next cycle, where it takes the table's port
ahead of any read. The lane counts its own ``N`` from the words it takes: -1
after a core reset, ``SAMPLE0 - 1`` at a strip restart, one more when both
words of sample ``N + 1`` are in, and never more than 131,071. A word taken
in the same cycle as ``strip_restart`` is written but not counted.

``pose_ready`` is low while a point of the lane is about to read, or is
reading, sample ``N - 255`` or ``N - 254``. The second of these is held as
well because a word may already be on its way when ``pose_ready`` falls. A
point that only checks its samples, because it stays on the samples it has
read, holds nothing.

Fetch
~~~~~

A lane has at most one fetch out. It raises ``fetch_req_valid`` for a point
only when its result queue has room for that point's result, and holds it,
with ``fetch_req_line`` and ``fetch_req_col``, until ``fetch_req_ready`` is
high. The lane reads the window from its response register during the four
cycles after it arrives, so a response must come at least four cycles after
the request register is loaded. The arbiter's six meet this. A point that
did not converge is fetched too, and its window is not used.

Strip restart and camera stop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane acts on ``strip_restart`` in the next cycle. It then ends every point
that has not been granted its fetch: the points in its queue, in its contexts
and in its divider, and a point whose request is still waiting, whose
``fetch_req_valid`` falls without a transfer. A point whose request moves in
that cycle or before keeps its fetch, and if the window comes back as a miss
the point ends with bits 8 and 11, because the arbiter turns the requests that
it holds at a restart into misses. A point that ends at a strip restart has
bits 8 and 11 set and pixel 0, and its other bits are not specified. A point
that arrives in the cycle of ``strip_restart`` may end either way.

A point that waits for a sample checks it again in each slot of its context,
and ends with bits 8 and 11 at the first check after ``cam_stopped`` rises.

Results
~~~~~~~

Results leave in any order, one in each cycle in which ``res_valid`` and
``res_ready`` are both high. Since the lane keeps room for the result of every
fetch it requests, a low ``res_ready`` only holds back the next fetches.
``res_valid`` rises for a finished result whether ``res_ready`` is high or
not, and stays high with the same word until it is taken, so a sink may wait
for ``res_valid`` before it raises ``res_ready``.
