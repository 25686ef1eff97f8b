r04: routability at the 45% outline
===================================

The r03 netlist (commit e4bf16f) was placed again from its floorplan in
scratch copies of the flow, each with one change or a few, and globally
routed without clock trees in a probe script (10 congestion iterations,
signals and clocks on met1 to met4). Six threads for placement, three to
eight for routing. The probe is a copy of ``route.tcl``'s global-route
step and is not kept.

.. list-table::
   :header-rows: 1

   * - variant
     - change against r03
     - overflow
     - met2 usage
     - setup after placement
   * - r03
     - none (30 iterations, adjustments 0.3, 0.2, 0.1, 0.05)
     - 154,854
     - 119%
     - -0.159 ns after the tree
   * - x1
     - routability-driven global placement
     - 139,528
     - 122%
     - -0.306 ns
   * - x1a
     - x1, adjustments 0.15, 0.05, 0, 0
     - 98,089
     - 103%
     - same placement
   * - x1b
     - x1a, met3 pitch 0.62 and met4 pitch 0.69
     - 80,190
     - 96%
     - same placement
   * - x1c
     - x1b, met2 adjustment 0.3 (and 0.4 with met1 at 0.4)
     - 105,337 (130,388)
     - 118% (129%)
     - same placement
   * - x3
     - x1b without timing-driven placement
     - 96,788
     - 102%
     - -7.887 ns
   * - x4
     - x1b, edge bands and the delay-SRAM gap 30 um instead of 40 and 60
     - 63,736
     - 94%
     - +0.304 ns

Three further trials did not reach global routing. Hard placement
blockages over the west and north bands left 1,768 cells outside rows at
legalization. Exclusive regions for the two lanes stopped the global placer
at 1,100% overflow inside the lane 0 region. Placement with the router's own
congestion estimate (``-routability_use_grt``) crashed.

.. image:: r04_congestion.png

The picture (x4) shows the cells by unit, the SRAMs in grey and the
overflowing gcells in red. It was drawn by ``flow/scripts/congestion_picture.py``
from the output of ``flow/scripts/congestion_dump.tcl`` and the router's
congestion report, the two steps of ``make congestion-picture``.

Diagnosis
---------

Of the overflow listed in x4, 68% lies over the SRAMs, 14% in the notch
and only 6% in the open core. The global router takes nets straight across
the macros, whose obstructions cover met1 to met4, because the way round is
full. The nets that cross are mostly a unit's own: lane 1's scoring logic
across delay SRAM x0, the delay line across its own SRAMs, lane 0's selection
across lane 1's tables. The placer's wirelength model does not know that a
route cannot cross an SRAM, and with the logic area of the 45% outline held
in 190 to 210 um wide columns and 30 to 80 um bands around eight macros, it
spreads each lane around its tables and into the arm. Nets of 200 um or more
make 2.45 m of the 3.3 m of half-perimeter wire length, and 1.9 m of that is
inside one unit. The placement density is 0.61 at global placement and
about 0.68 after scan and repair, which leaves no room to spread the cells
further, since the area rule fixes the outline.

The vertical direction binds, because the columns run north to south, and
met2 carries most of it with the pin access. met4 at its default 0.92 um
pitch has a third fewer tracks than its width and via rules allow.

What follows
------------

The flow takes x4's settings: bands of 30 um, met4 tracks at 0.69 um,
global-route adjustments of 0.15 and 0.05 on met1 and met2 only, and
routability-driven placement. That still leaves overflow, so the first
routed pass (r05) goes on to detailed routing with overflow, capped at
three iterations, and is a dirty database by design. A clean route needs the
lanes kept to one side of their tables, which the placer cannot do on its
own here. Guides or fences that work in this OpenROAD version, or a floorplan
that gives each lane a compact region at the same area, are the next steps.
