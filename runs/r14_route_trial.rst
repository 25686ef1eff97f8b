r14: the uncapped route with detours around the SRAMs, stopped at the read channel's mouth
==========================================================================================

r14 is the committed routing stage as it stands (antenna repair, then up to
64 detailed-route iterations) on a tree database rebuilt from the frozen
netlist (RTL 818909b) on the 30% outline. It ran with the flow of b11f84d:
the guides that the global route draws across the SRAMs are redrawn around
them (a920540), no trunk node drives more than ten loads, and free leaf
drivers whose port registers come early get a ``clkbuf_4`` ahead of them
(7770902, b11f84d). Synthesis to the trees ran on 14 threads, the route
(``make route``) on 14. It was stopped during its eleventh iteration, once
the marker reports showed where the route was stuck, and gave no database.

Trees
-----

Synthesis, the floorplan and placement are r13's, rebuilt on a new machine:
the global route of a920540 on the old trees gave the same figures as r12's
(2,375 tracks in the router's total, 202 by its congestion report, setup
-0.904 ns).

.. list-table::
   :header-rows: 1

   * - figure (slow corner, placement parasitics)
     - r12's trees
     - r14's trees
   * - latest ``clk_core`` sink with the derates (``make check-clock``)
     - 3.614 ns
     - 3.511 ns
   * - largest distance of a port register from the mean arrival
     - 0.415 ns
     - 0.254 ns
   * - setup and hold slack after the stage's repair
     - +0.579 and +0.119 ns
     - +0.695 and +0.109 ns
   * - hold buffers
     - 435
     - 421
   * - trunk inverters
     - 61
     - 63

Two nodes were over ten loads and got a copy each
(``clk_core_node_3_2_4_4``, 17 loads; ``clk_core_node_4_4_5_6``, 11), and
five free leaf drivers were delayed. The tree stage gives the same figures
on 3, 4 and 14 threads.

Route
-----

The global route left 213 tracks of overflow by its congestion report
(setup -0.701 ns on its estimate). The detours redrew the guides of 97 nets
after the global route and 74 after antenna repair, which took 129 s. 81 of
the 90 trunk nets were drawn as combs; 9 kept the global route's guides.

.. list-table:: router markers after each iteration
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - uncapped stage of 952490a (previous session, stopped)
     - 53,826
     - 29,368
     - 27,400
     - 8,473
     - 3,568
     - 2,139
     - 1,663
     - 1,527
     - 1,418
     -
   * - r14
     - 59,474
     - 29,506
     - 25,958
     - 8,364
     - 2,759
     - 1,527
     - 1,129
     - 975
     - 895
     - 729
   * - iteration time, r14 (minutes)
     - 8.2
     - 6.5
     - 7.4
     - 9.5
     - 5.4
     - 4.1
     - 5.9
     - 5.0
     - 6.5
     - 13.5

The ninth iteration's time includes a second run that shared the machine.
The same route on the old trees (a920540) gave 60,891 and 28,952 markers
after its first two iterations and was stopped for the tree changes.

Where the markers were
----------------------

The reports that the router now writes every fourth iteration place the
markers:

* after iteration 4, 1,107 of the 2,759 (2,207 of all on met1) lie in the
  200 um square at x = 1,000 to 1,200 and y = 400 to 600, and most of them
  within 100 um of the point (1,125, 525), just west of the lower-left
  corner of the upper delay SRAM (``u_sram_y0``, x = 1,141, y = 556), where
  the read channel opens into the logic column;
* after iteration 8, 777 of the 895 lie in that square, 95 in the square
  at x = 1,000, y = 0 (the south band under the lower delay SRAM), and no
  other square holds more than 6;
* the nets there are lane 1's scoring logic (1,014 net references among
  the markers near the mouth) and the delay line's own nets (394), with
  the cluster lists and the captured words that pass the mouth to both
  lanes.

The bins of 50 um around the mouth held placed cells over 50 to 72% of
their area, against 27 to 47% in the channel's capture bands. No shorts
with the SRAMs remain among the markers of either report.

Result
------

The detours removed the shorts through the SRAMs, and the route fell
faster than before (729 after iteration 9, against 1,418 after iteration
8), but the mouth of the read channel held nearly all that was left and
its iterations grew slower. The next run keeps the global placer's cells
out of the mouth (a soft blockage, ``runs/r15_routed_pass.rst``).
