R11: the kit's extra DRC rules and density, outside the sign-off
================================================================

The sign-off settings leave the kit's extra DRC rules and the density check
out for blocks of more than 10,000 cells (``[decks] extra_rules = false``),
as the kit's own flow does, because the extra rules run on one core for a
long time. We ran both once outside CI on the lane's GDS of the frozen
outline, and started the same run on the top.

How it ran
----------

The kit's KLayout DRC script (``run_drc.py`` in the kit's ``libs.tech``)
runs its extra-rules deck and its density deck after its main deck unless
told not to, and cannot run the extra rules alone. We therefore switched
off only the main deck's front-end, back-end, off-grid and angle tables,
which the sign-off already runs, and kept the rest::

    nice -n 10 python3 .../run_drc.py --path=rect_lane.gds --topcell=rect_lane
        --run_dir=run --run_mode=deep --mp=1 --density_thr=4
        --no_feol --no_beol --no_offgrid --no_angle

``--density_thr=4`` gives every deck four threads. The extra-rules deck used
about 1.1 cores on average, so it runs on one core in practice. The whole
GDS was read, so the SRAM macros were checked inside as drawn, where the
sign-off's DRC keeps them as black boxes.

Lane
----

The GDS was the lane built from commit 74c42fc (2,023.68 x 760 um, sha256
``1e75fc2a...614794``), the one that the sign-off of R08 passed. The run
took 49 minutes on a loaded machine (03:47 to 04:36 UTC).

- Extra rules: no marker in any of the kit's 272 extra rules, in the lane's
  own wiring, in the standard cells or inside the SRAMs
  (``Number of DRC errors for maximum rule set: 0``).
- Pin and forbidden-layer tables: no marker.
- Density: eight whole-die minimum rules fire, as they must on a block
  without fill. The lane has no fill shapes, and TopMetal2 belongs to the
  top by plan.

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Kit's minimum
   * - Activ
     - 34.49%
     - 35%
   * - Metal1
     - 26.84%
     - 35%
   * - Metal2 to Metal5
     - 10.62 to 14.33%
     - 35%
   * - TopMetal1
     - 10.59%
     - 25%
   * - TopMetal2
     - 0%
     - 25%

GatPoly (24.28%, minimum 15%) and every maximum pass. The kit's 800 x 800 um
window rules keep only windows that lie wholly inside the die, so on a lane
760 um high they judge nothing; this was seen on two test layouts of the
lane's width, 760 and 1,000 um high, of which only the taller one fired.
Density and the window rules are therefore the chip's to judge after fill.
An earlier run on the lane of 01:55 UTC the same day (2,030.40 um wide,
before the naming change of R09) gave the same result.

Top
---

The same run on the top's GDS of 74c42fc (the lanes' layout inside, the
PHY empty) started at 03:47 UTC. Its pin and forbidden-layer tables gave no
marker, and its density deck finished after 40 minutes. As on the lane, the
die-level minimums fire on every layer that fill would raise: Activ
(32.49%), Metal1 (24.63%), Metal2 to Metal5 (10.85 to 14.75%) and TopMetal1
(12.38%), while TopMetal2, with the top's straps, passes at 25.94%. The
strip is taller than 800 um, so the window rules judge it too: M1Fil.h to
M5Fil.h fire in most windows, again for want of fill. The extra-rules deck
started at 04:27 UTC. On one core, at the lane's rate per area, it needs
several hours, and it had not finished when the session that started it
ended.

The next session ran the extra rules alone on the same GDS of release 1.0
(sha256 ``89e75f25...``), from 07:33 UTC, with the thread count pinned at
four and the density deck left out, since it had run above::

    python3 .../run_drc.py --path=gatun_rect.gds --topcell=gatun_rect
        --run_dir=run --run_mode=deep --mp=1 --density_thr=4
        --no_feol --no_beol --no_offgrid --no_angle --no_density

The pin and forbidden-layer tables again gave no marker (in 4 minutes).
The extra-rules deck logs nothing between its start and its end, so a run
that has not ended shows only its time and memory. It ended at 10:13 UTC after 2 h 36 min
(9,330 s for the deck, on about 1.3 cores, 6.7 GB of memory) with no
marker, in the top's own wiring, the lanes, the SRAMs and the standard
cells alike::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC Check Passed: No DRC violations detected in the layout.

The run's log lists 292 rules, each with 0 errors. The PHY is an empty
black box in the GDS, so its inside was not checked.

Not run
-------

- The main deck's front-end and back-end tables were not run again on the
  full GDS; the sign-off runs them with the SRAMs as black boxes, so the
  SRAMs' insides were checked only by the extra rules and the pin and
  forbidden-layer tables.
- No fill was added, so density after fill is not checked.
