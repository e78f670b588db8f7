Gatun-RECT integration notes
============================

Gatun-RECT is delivered as one hard block, ``gatun_rect``, with four
hardened ``rect_lane`` partitions inside it and the camera PHY ``cam_phy``
placed against its west edge. The chip places it as a strip between the
navigation CPU cluster (north) and the map-matching correlator (south),
with its long edges shared with those neighbours.

Views
-----

``make views`` writes the hand-off set into ``build/views/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``gatun_rect.gds``, ``rect_lane.gds``
     - layout of the top (lanes as instances) and of the lane
   * - ``gatun_rect.lef``, ``rect_lane.lef``
     - abstracts with pins and obstructions
   * - ``*_slow.lib``, ``*_typ.lib``, ``*_fast.lib``
     - timing views, each written in a session with one corner loaded
   * - ``gatun_rect.v``, ``rect_lane.v``
     - final netlists
   * - ``*.spef``
     - extracted parasitics at each corner
   * - ``gatun_rect_func.sdc``, ``gatun_rect_shift.sdc``
     - constraints by mode
   * - ``cam_phy.lef``, ``cam_phy_*.lib``
     - the PHY views we wrote from the analog team's data

Pins and neighbours
-------------------

Ground points in and pixels out are on the south edge under the center of
the strip, timed to the correlator's budgets (inputs arrive 3.9 ns after
the clock, outputs must be valid 4.35 ns before the next one). Pose,
register ring, clock, resets and test are on the north edge, with
``cam_rst_n`` at its west end. Every port is driven from or received by a
register beside its pin. Neighbours drive inputs with the strength of
``sg13g2_buf_4`` and load outputs with 20 fF.

Power
-----

Core VDD and VSS enter on TopMetal2 straps at both ends of the strip. The
PHY's analog supply VDDA/VSSA (1.2 V, 8 mA) has its own TopMetal2 straps
over the PHY, fed from its own points on the west edge; it must never be
joined to VDD or VSS. The PHY also draws 4 mA from core VDD. The top's
share of the VDDA drop is 0.5% and the PHY's own 1.5%.

Clocks and resets
-----------------

``clk`` (115 MHz) and ``ring_clk`` (20 MHz) are asynchronous to each other
and to the PHY's forwarded 25 MHz clock. Each of ``rst_n``, ``cam_rst_n``
and ``ring_rst_n`` can be asserted at any time, alone or together; the
interface document says what each does. After power-up all three must be
asserted at least once.

Operation
---------

1. Release the resets, write the camera model (``RATE``, ``FOCAL``,
   ``CENTER``, ``SAMPLE0``) over the ring, and set ``PHY_TRIM``.
2. Set ``PHY_ENABLE``. The camera's first frame start begins a strip whose
   first line is ``8 * SAMPLE0``.
3. Send pose samples in order, starting at ``SAMPLE0``, at least 8 lines
   ahead of the camera.
4. Send ground points; results come back in the same order.

A camera-model write during traffic is legal: the block stops taking points
until the outstanding ones have finished, applies the write and goes on.
``PHY_TRIM`` must be changed only while ``PHY_ENABLE`` is 0.

Test
----

Twelve scan chains, ``scan_in[11:0]`` to ``scan_out[11:0]``, shift at
25 MHz with ``test_mode`` and ``scan_en`` high. ``test_mode`` clocks the
capture domain from ``clk`` and holds the PHY disabled.

Chain 8 begins with the capture domain's falling-edge flops. Its scan input
must change while ``clk`` is low: a change just after the rising edge, which
the shift mode's input delay allows, is taken by the head flop half a cycle
early, and the chain then shifts in one cycle fewer than its 629 flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 7 (two in each lane)
     - ``clk``
     - 2,554
   * - 8 (capture domain, falling-edge flops first)
     - ``clk`` through the test clock mux
     - 629
   * - 9 (ring domain)
     - ``ring_clk``
     - 172
   * - 10, 11 (core)
     - ``clk``
     - 2,226 and 2,227
