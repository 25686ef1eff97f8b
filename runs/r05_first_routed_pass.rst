r05: first routed pass at the 45% outline
=========================================

The RTL of commit 818909b (frozen) was synthesized and taken through the
flow of commit 0ff0116 with routing as in 5feb3b0: floorplan with bands of
30.0 um, routability-driven placement, scan stitching, the trees, global
routing and one round of antenna repair. Twelve to fourteen threads.
Global routing ended with overflow, so detailed routing went on under
``PSET_ROUTE_OVERFLOW=allow`` with one iteration, as a dirty pass. After
the run the project check found the SRAMs 29.9 um from the core edge and
from each other, under its 30 um rule, so commit 205c541 widened the bands
to 30.5 um. The placement below is therefore not exactly that of the
committed settings.

Placement
---------

.. code-block:: text

   core L 2849841 um2, macros with halos 2062358 um2, left 787483 um2, utilization 45.0%
   die 1942.58 x 2007.36 um, notch 1000.04 x 1006.40 um at (942.54, 1000.96), L area 2893017 um2
   [INFO GPL-0302] ... Automatically adjusting to uniform density 0.6100.
   global placement took 852 s
   scan enable tree: 584 buffers for 5080 pins
   worst slack max -0.589   tns max -2.873   worst slack min -0.340

Setup after placement is -0.589 ns here against +0.304 ns in the x4 trial
of r04, whose floorplan still had the AHB pins west of the clocks. The
failing paths of this placement were not read.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - ``clk_core`` arrivals at ss, after repair
     - free registers 3.262 to 4.631 ns, gated 3.089 to 5.095 ns
     - 3.5 ns
   * - clock-pin slew at tt
     - 244 of 5,096 pins over, worst 0.446 ns
     - 0.150 ns
   * - setup skew at ss (``clk_core``)
     - 2.782 ns
     -
   * - hold buffers
     - 1,505
     -
   * - setup after repair (ss, placement parasitics)
     - WNS -3.788 ns, TNS -117.2 ns
     - 0
   * - hold after repair (both corners loaded)
     - +0.099 ns
     - 0

The hold buffers fill the lanes, and the three legalizations of the stage
moved cells by up to 232, 478 and 510 um (half-perimeter wire length +4%,
+6%, +2%). An earlier version of the stage, which did not repair again
after legalization, left minimum-size gates driving 0.15 pF at 4 ns of slew
and a WNS of -26 ns. The repair after legalization brought it to -3.8 ns.

Global route and antennas
-------------------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            234405        220636           94.13%            16 /  2 / 47216
   met2            235333        250586          106.48%             2 / 11 / 59829
   met3            191727        125914           65.67%            12 /  1 / 12226
   met4            167113        106713           63.86%             1 /  9 / 12279
   met5            124874         11247            9.01%             6 /  1 / 937
   Total           953452        715096           75.00%            37 / 24 / 132487
   [INFO GRT-0018] Total wirelength: 6499392 um
   global route took 621 s
   worst slack max -7.022   tns max -415.808   worst slack min -0.393
   220 trunk nets under the clock_trunk rule
   [INFO GRT-0012] Found 1939 antenna violations.
   [INFO GRT-0015] Inserted 5159 diodes.

The overflow doubled against the x4 trial of r04 (63,736), which had the
same floorplan rules but no trees. The trees, the 1,505 hold buffers and
the 5,159 diodes raise the pin density in the lanes, and met1 overflow grew
from 13,710 to 47,216. The router dropped the double-width rule on many
trunk nets to reduce congestion (GRT-0273).

.. image:: r05_congestion.png

Cells by unit, the SRAMs in grey and the overflowing gcells in red
(``make congestion-picture`` on ``5_1_grt.odb``). Besides the crossings
over the SRAMs and the notch seen in r04, the south-west corner under lane
1's position table is now full, where the lane 1 logic, the candidate pins'
buffers and the hold buffers meet.

.. image:: r05_placed.png

The placement after the trees, drawn by ``flow/scripts/picture.py`` from
``cts.odb`` (supply straps and met4 and met5 hidden).

Taps
----

The CI run on commit 205c541 (bands of 30.5 um) failed the early sign-off
check on its placed database: 514 cells in the gap between the two
delay-SRAM columns lay over 15 um from a tap, since rows of about 10 um
between the halos take none. r05's gap was 30.0 um and has the same cells.
Commit 82507cf puts a placement blockage over the gap.

Sign-off checks before routing
------------------------------

``signoff run`` with ``--only`` on a scratch copy of ``signoff/pset.toml``
whose ``files.odb`` names ``build/pset/cts.odb`` (the copy is not kept):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 35 s
   PASS  equiv        6 of 6 items passed, 70 s
         note: compared only with scan_enable = 0, test_mode = 0
   PASS  rtl          6 of 6 items passed, 112 s
   PASS  crossings    7 of 7 items passed, 51 s
         note: mode shift only shifts scan chains, and was not searched
   PASS  size         2 of 2 items passed, 21 s
   PASS  gatesim      24 of 24 items passed, 566 s

gatesim ran the twelve bench runs on the synthesized netlist and on the
netlist of the tree database. The first crossings run failed on the
configuration's own entry for the shift mode, which this signoff version no
longer searches, and commit fdde407 removed it. A tree built with
``-balance_levels`` gave the same arrivals and the same 1,505 hold buffers,
so the flag was not kept.

Pins off the tracks
-------------------

Detailed routing from ``5_1_grt.odb`` in a scratch session stopped at once
on a test pin whose shape was off the manufacturing grid (DRT-0416). The
floorplan spaced the candidate and test pins by computed steps, which left
642 pin centres off their layer's tracks and 57 shape edges off the 5 nm
grid. The floorplan script now puts every pin on a track of its layer. The scratch
session moved the pins of the r05 database onto their tracks before
routing.

Not run
-------

After one round of antenna repair the incremental global route of the
27,381 touched nets had not ended after more than an hour, and it was
stopped. Detailed routing was then started in a scratch session from
``5_1_grt.odb`` without antenna repair, with the pins moved onto their
tracks and one iteration on eleven threads. It reported 315,367
violations at 30% of its first iteration, 25 minutes in, and was stopped
there, so
fill, the GDS, the trunk-layer figure, the whole sign-off run in both
modes, IR drop, DRC and LVS were not reached, and ``route.tcl`` after
antenna repair is still untested. The hold at global route (-0.393 ns) was
not repaired.

What follows
------------

The pass shows three causes that closure must remove, in this order.

* The lanes need compact regions at the 45% outline. The placer spreads
  each lane around its tables, and nets then cross the SRAMs. Region
  constraints that the placer accepts, or a floorplan with one compact
  region per lane, come first.
* The trees have 2.8 ns of setup skew at ss and reach 5.10 ns, which
  brings 1,505 hold buffers into the full lanes and moves cells by up to
  510 um at legalization. Fewer levels above the clock gates and gated
  branches balanced with the free ones would remove most of both.
* Lane 0's selection logic lies partly below its own tables (2,203 of its
  5,217 cells between y = 750 and 1,000 um, in lane 1's half), most likely
  pulled toward its candidate pins on the south edge, and its nets then
  cross lane 1's tables. A retiming stage beside the pins would use the
  spare cycle that the plan keeps below the 10-cycle latency.
