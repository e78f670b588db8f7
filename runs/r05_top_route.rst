R05: routing the top
====================

The top reached global route at b7f114e with one gcell over capacity, and
the route stage stopped there. This record covers the runs that took it to a
routed, filled database and a GDS. Each run restarted from the floorplan,
since every change was to the floorplan or the power grid; a run from the
floorplan to the detailed route takes under a minute on eight threads.

Global route at the pair channels
---------------------------------

The congestion report placed the overflow at the spine end of pair 0's
channel, right above the lower bank's pin row::

    violation type: Horizontal congestion
        comment: capacity:23 usage:24 congestion:1
        bbox = (3484.8000, 1274.4000) - (3492.0000, 1281.6000) on Layer -

We counted the router's horizontal wires per gcell across the channel from
its segment file. In the half of the channel nearer the spine's middle every
gcell along the last 130 um carried 22 to 29 wires on about 23 tracks, and
the other half was at half use. Over the SRAMs the router put almost no
wires, because the lane buses are buffered and their repeaters can only
stand in the channels, so the buses cross the SRAM columns in the channels
and not on Metal5 above the banks.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Gcells over the adjusted capacity
     - Kept
   * - b7f114e
     - pair channels 120 um
     - 1, at (3484.8, 1274.4) um
     - base
   * - a
     - soft blockage over the last 40 um of each channel
     - 1, moved to pair 1's channel
     - no
   * - b
     - channels 120.8 um, pin edges 0.8 um into a gcell
     - 7, and -0.254 ns after the tree
     - no
   * - c
     - channels 140 um
     - 2
     - no
   * - d
     - channels 140 um and the soft blockage of run a
     - 1
     - no
   * - e
     - channels 160 um
     - 2
     - yes
   * - f
     - run e, TopMetal1 straps off the SRAM sides
     - 1, at (3830.4, 554.4) um, 11 wires on 10 tracks
     - yes

In every run the router ended with ``GRT-9010 ... all have free tracks``:
the remaining edges are over the capacity left after the layer adjustments
(0.3 on Metal2 and Metal3), not over the tracks that exist. Giving the router
its rounds in full (``-congestion_iterations 100``) did not change that. We
let the detailed route go on in that state, and the route check still fails
on the one gcell, so DR-2 stays open.

Detailed route and the power grid
---------------------------------

Run e routed with 22 markers, all cut spacing and cut shorts on TopVia1 at
x = 3496.3 to 3497.8 um, at the east side of the west column's upper banks::

    Cut Spacing bbox = (3496.2900, 1406.1700) - (3496.5600, 1406.3700) on Layer TopVia1

A TopMetal1 strap (3493.5 to 3499.5 um) lay across the SRAM's side at
3493.72 um. The SRAM's Metal5 straps were lengthened to reach it, and their
vias fell on the via stacks of the rails that start beside the SRAM. The
power grid now chooses the TopMetal1 offset that keeps every strap's middle
furthest from every SRAM side (9.58 um at this floorplan). Run f routed with
no markers, no open nets and no antenna violations.

.. list-table::
   :header-rows: 1

   * - Stage (run f)
     - Setup WNS, slow
     - Hold WNS, fast
     - Utilization
   * - clock tree
     - -0.454 ns
     - +0.101 ns
     - 76.0%
   * - global route, after repair
     - +0.147 ns
     - +0.059 ns
     - 76.2%
   * - detailed route
     - +0.147 ns
     - +0.059 ns
     - 76.2%
   * - final, extracted
     - +0.393 ns
     - +0.086 ns
     - 76.2%

The final database holds 216,621 instances, of which 188,142 are fill; the
step from 26,000 cells after the tree to 216,000 at global route, which the
b7f114e record left unexplained, is the fill placed before the final global
route.

GDS
---

The first GDS of run f measured 6,933 x 2,341 um, and its picture showed
two lanes below the die and a third over the spine. The GDS reader took the lane's LEF, given by a
relative path, from the DEF's folder, found no ``rect_lane``, and turned the
mirrored lanes about a dummy of no size. The merge script now passes every
LEF by its whole path and fails when a placed cell lies outside the die. With
the lane's LEF left out it stops with ``merge_gds: 2 cells lie outside the
die, such as rect_lane``: lanes 1 and 3, whose flips move them down by a
lane's height.

Not checked here
----------------

The design-rule check of the GDS and the timing of the top in both modes
come from the sign-off run, recorded separately.
