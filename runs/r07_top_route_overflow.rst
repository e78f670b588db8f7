R07: the top's global route without overflow (DR-2)
===================================================

After R05 and R06 the top's final global route still ended with one or two
gcells one track over the router's adjusted capacity, and the route check
listed DR-2 as open. This record covers the runs that closed it, the change
to the route check that came with it, and the sign-off of the new layout.
Every run started from the top's floorplan on eight threads, with the lane's
views of e36042d.

The overflow
------------

The congestion report of the layout signed off in R06 (c385c3d) held two
gcells, both horizontal, 16 to 23 um west of the spine's west edge::

    comment: capacity:23 usage:24 congestion:1
    bbox = (3470.4000, 1000.8000) - (3477.6000, 1008.0000) on Layer -
    comment: capacity:23 usage:24 congestion:1
    bbox = (3470.4000, 1015.2000) - (3477.6000, 1022.4000) on Layer -

and the router's final table put both on Metal3. Across the whole width of
each pair channel and of the column's middle, measured over the last 120 um
before the spine, the horizontal wires used only 53 to 68% of the free
tracks (from the router's segments, with the route check's own track
count): the overflow is at single gcells next to the SRAMs' pin edges and
corners, where the channel's wires turn into the spine, not across a
channel. In every earlier run the router also ended with ``GRT-9010``,
free tracks on every such edge.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change from c385c3d
     - Gcells over capacity, final global route
     - Kept
   * - a
     - global placement told to be routability-driven
     - stopped at placement: its first placement was identical to the
       base's, since the placer already weighs its routing estimate
     - no
   * - b
     - placement density 0.50 instead of 0.62, to spread the spine's cells
       at the channel ends
     - 3, at (3470.4, 360.0), (3463.2, 1238.4) and (3470.4, 1238.4) um
     - no
   * - c
     - no Metal5 tracks held back by the router (0.1 before)
     - 0, and 0 before repair
     - yes
   * - d
     - run c with a setup margin of 0.3 ns in repair
     - 1 in the report, at (3823.2, 367.2) um with 20 wires on 22 tracks;
       0 in the router's final table
     - no
   * - e
     - run c with the lanes' four ``rst_n`` pins on a net of their own, driven
       by a copy of the core reset's bypass mux, before placement
     - 1, at (2584.8, 777.6) um, 24 wires on 23 tracks, where the lane
       channel meets the west corridor
     - no

The router holds back a share of each layer's tracks, for pin access, from
its count of capacity. No pin of a cell, SRAM, lane, the PHY or a port lies
on Metal5: the SRAM's pins are on Metal2 and Metal4, the lane's and the
PHY's on Metal3, and the ports on Metal2 to Metal4 (their LEFs). Run c
therefore holds nothing back on Metal5, and keeps a third of Metal2 and
Metal3 and a tenth of Metal4. Metal5's capacity grows from 1,213,515 to
1,382,692 track units, and its use is 15.2%. The change adds capacity to
the router's count, not to the floorplan, and the wires at the channel ends
are as many as before; what shows that the tracks suffice is the detailed
route, which has no markers and no wiring faults, as in R05.

The margin is thin. Run d, which only changed repair, brought back one
gcell, at the spine end of the east column's lower pair channel, right at
the SRAM's pin edge, so a later change of placement or repair can bring a
gcell back. Run d also timed better (flow setup +0.656 ns against +0.302);
we kept run c, which meets DR-2, and its setup slack is the thin one below.

The route check
---------------

The router writes its congestion report only when some gcell is over
capacity, and run c left none: the check stopped with ``FileNotFoundError``.
It now also reads the router's final congestion table from the route log:
the report may be missing only where that table counts no overflow, the two
must agree on whether any gcell is over, and a log without the table fails.
Seen to fail on bad inputs::

    run b's route:           FAIL route: H gcell at (3470.4, 1238.4) um carries 24 wires on 23 tracks
    report missing, log of b: check_top_floorplan: .../5_route.log counts 3 gcells over capacity and /tmp/none.rpt is missing
    a log without the table: check_top_floorplan: no final congestion table with a Total row in .../4_cts.log

On run c it passes::

    PASS route: 0 gcells over capacity by the router's report, 0 overflows in its final table; gcell 7.2 um, ...

Layout and sign-off of run c
----------------------------

.. list-table::
   :header-rows: 1

   * - Stage (run c)
     - Setup WNS, slow
     - Hold WNS, fast
     - Utilization
   * - clock tree
     - +0.026 ns
     - +0.100 ns
     - 76.0%
   * - global route, after repair
     - +0.193 ns
     - +0.096 ns
     - 76.1%
   * - detailed route (0 markers)
     - +0.193 ns
     - +0.096 ns
     - 76.1%
   * - final, extracted
     - +0.302 ns
     - +0.062 ns
     - 76.1%

The final database holds 215,031 instances. The whole sign-off of the top
on this layout passed (figures in ``signoff.csv``)::

    SIGNOFF PASS gatun_rect: 30 passed; not applicable: frozen, rebuilt, faults, record

Its setup slack is +0.051 ns (R06: +0.088), on the path from the core reset
synchronizer through the test bypass mux to ``u_lane3/rst_n``: a chain of 28
buffers that repair strung through the reset's buffer tree, against the
lane's 1.45 ns setup time at that pin. The flow reads the same path at
+0.302 ns; the 0.25 ns between them is the sign-off's slow-corner
extraction, with which each stage on this path is 5 to 13% slower. Hold is
+0.067 ns, in shift mode at the fast corner. The project's own checks all
passed on this layout (``make own-checks``): flat timing func +0.135 /
+0.067 ns, shift +1.206 / +0.067 ns, ``pose_*`` +1.914 / +0.073 ns,
``gp_*`` +1.450 / +0.086 ns, VDDA drop 0.070%, and the route check above.

Run e took the lanes' reset pins off that tree: a copy of the bypass mux,
with the original's inputs, drives the four ``rst_n`` pins alone, so that
repair buffers them as a branch of four. The reset paths to the lanes then
left the list of worst paths (the flow's worst setup path became an SRAM
address at +0.501 ns), but the global route came out one gcell over
capacity at the corner of the lane channel and the west corridor, and the
run was not kept, since DR-2 binds and sign-off is met without it. The
change is in no committed script; run e placed this ahead of the first
global placement in the top's placement script::

    set block [ord::get_db_block]
    set lane_resets {}
    foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
        lappend lane_resets [$block findITerm $lane/rst_n]
    }
    set shared [[lindex $lane_resets 0] getNet]
    set driver {}
    foreach iterm [$shared getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend driver $iterm
        }
    }
    if {[llength $driver] != 1 || [$shared getBTermCount] != 0} {
        error "place: the lanes' reset net [$shared getName] has no single driving cell"
    }
    set original [[lindex $driver 0] getInst]
    set copy [odb::dbInst_create $block [$original getMaster] lane_reset_driver]
    set branch [odb::dbNet_create $block lane_reset]
    foreach iterm [$original getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set twin [$copy findITerm [[$iterm getMTerm] getName]]
        if {[$iterm isOutputSignal]} {
            $twin connect $branch
        } else {
            $twin connect $net
        }
    }
    foreach iterm $lane_resets {
        if {[$iterm getNet] ne $shared} {
            error "place: [$iterm getName] is not on the lanes' reset net"
        }
        $iterm disconnect
        $iterm connect $branch
    }
    puts "place: lane resets driven by a copy of [$original getName] ([[$original getMaster] getName])"

Not done
--------

The reset's buffer chain stays in the signed-off layout. The fix of run e,
or a register stage for each lane's reset near the lane (an RTL change
after freeze), would shorten the path; both wait for a floorplan with more
routing margin at the channel ends. It stays listed as a weakness in the
README.

From a clean checkout
---------------------

``make signoff`` on a fresh clone of a711be9 took 53 minutes on 15 cores,
of which the two antenna checks took 28. The top came out as run c (0 gcells
over capacity; setup +0.302 ns, hold +0.062 ns in the flow's report,
215,031 instances)::

    SIGNOFF PASS rect_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS gatun_rect: 30 passed; not applicable: lock, frozen, rebuilt, faults
    PASS  top_route       make gatun_rect-route-check, 7 s
    PASS  top_antenna     make gatun_rect-antenna, 1167 s
    OWN CHECKS PASS

As in R06, the lock check is not applicable in a clone that stands alone.

Antennas with a stricter deck
-----------------------------

The sign-off command does not see antennas on nets that cross a lane's
edge, and the kit's antenna deck credits a net with its protection diode
wherever the diode joins it, even where only a higher metal joins them, so
a lower metal can charge a gate before the diode is connected. The layout puts a diode beside each lane input and each
top gate that a lane drives (``flow/gatun_rect/route.tcl``), since the
lane's abstract has no antenna areas. To see whether that is enough, we ran
the kit's antenna deck with the diode credit taken away except where the
diode lies on the same layer's piece of net (``scripts/antenna_strict.py``,
which writes that copy of the deck under the build folder). It found no
fault in the lane's GDS (7 minutes) or in the top's GDS of run c (20 minutes
on 15 threads). On a bad input, one inverter whose input carries a
100 x 10 um Metal1 plate (``make antenna-bad-input``), it fails::

    FAIL antenna: 14 faults in .../antenna.lyrdb: Ant.b_Metal1 2, Ant.b_Metal2 2, Ant.b_Metal3 2, ...

The check now runs among the own checks, after that bad input
(``make rect_lane-antenna``, ``make gatun_rect-antenna``).
