r15: the uncapped route with the read channel's mouth kept clear
=================================================================

r15 repeats r14 with the floorplan of 9a293bd, whose soft placement
blockage keeps the global placer's cells out of the mouth of the delay
SRAMs' read channel. Everything else is r14's flow (b11f84d): the detours
around the SRAMs, the trunk nodes copied over ten loads, and the port
registers' leaf drivers delayed against the port registers' own mean. The
floorplan, placement, scan and trees ran on 8 threads (``make cts``, the
flow's default), the route (``make route``) on 14. RTL 818909b, 30% outline.

Trees
-----

.. list-table::
   :header-rows: 1

   * - figure (slow corner, placement parasitics)
     - r14's trees
     - r15's trees
   * - setup and hold slack after the stage's repair
     - +0.695 and +0.109 ns
     - +1.146 and +0.112 ns
   * - latest ``clk_core`` sink with the derates (``make check-clock``)
     - 3.511 ns
     - 3.517 ns (limit 3.5)
   * - hold buffers
     - 421
     - 416
   * - leaf drivers delayed for early port registers
     - 5
     - 4

Measured the way sign-off describes its clock check (the middle of early and
late arrival at the slow corner, against the mean over all 4,892
``clk_core`` registers, 3.051 ns), the registers on paths from or to the
data ports and the SRAMs' pins of r15's trees lie from 0.481 ns before the
mean (the strip finder's first stage, whose words go to the delay SRAMs) to
0.133 ns after it. The tree stage of a0ac341 counts those SRAM paths and
that mean; on the same placement it delays 48 leaf drivers and the earliest
register moves to 0.274 ns before the mean. It was not in r15.

Route
-----

The global route took 182 s and left 266 tracks of overflow by its
congestion report (r14: 213), with setup at -0.226 ns on its estimate (r14:
-0.701 ns). The detours redrew the guides of 106 nets after it and of 91
after antenna repair (204 s). 73 of the 86 trunk nets were drawn as combs;
13 kept the global route's guides (r14: 9).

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
   * - r15
     - 59,859
     - 27,963
     - 25,548
     - 6,535
     - 1,832
     - 855
     - 532
     - 417
     - 338

Where the markers are:

* after iteration 4, 296 of the 1,832 lie in the 200 um square at the
  mouth (r14: 1,107 of 2,759), 287 in the square at x = 1,000, y = 0 (the
  south band under the lower-left delay SRAM), 200 in the read channel
  east of the mouth, and the rest in smaller groups across the lane
  column;
* after iteration 8, 1 of the 338 lies at the mouth. 144 are in the south
  band's square at x = 1,000, y = 0 and 42 in the next one east, among the
  AHB-Lite slave's write-data registers, the scan-enable tree and the lower
  delay SRAM's bottom edge (11 markers against ``u_sram_x0`` itself, 8 of
  them one trunk net's met4 at double width along that edge), and 69
  at x = 600 to 800, y = 400 to 600, where lane 1's tables' read channel
  opens into the column.

The south band is the crowding that review item R28 describes: the lower
delay SRAMs' write data comes down the column and runs east along the
38 um band, which also holds the AHB-Lite pins.

Status
------

After iteration 8 the count went on falling: 290, 196, 145, 64, 61, 61,
53, 53, 53, 31, 14, 12, 9, 9 and 7 after iteration 23 (the 24th), and
then 4 to 7 (11 twice) up to iteration 59, with 5 after it. The iterations took 6 to 9
minutes each up to the twelfth, then one to two minutes, and the router's
last ones ("stubborn tiles", from iteration 60) over ten minutes each.

The report after iteration 52 holds 5 markers, all on met5: a spacing
marker between ``clk_core_tap_11_212_clock`` and a VDD strap at
(1,243, 34) in the south band, with a spacing marker against the met5
keep-out beside it, and at (198, 929), at the top edge of lane 1's road
table, a spacing marker between ``clk_core_node_1_2_2_4_clock`` and VDD,
one against the keep-out and one short with it. The report after iteration
24 held the same two nets at other points, a third trunk net at (1,626,
935) and one met1 short in the south band. What is left lies where a
trunk net's met5 wire meets a strap and the met5 keep-out. The stage opens
one met5 band for each met5 guide of a trunk net, in the strap gap nearest
to it, and it logged 140 bands and one guide without a strap gap nearby,
for which no band was opened (r14: 97 and none); the log does not name that
net. The two nets were not traced further.

At the commit that records this run, the route was in its sixty-first
iteration, so the run has no database, GDS, picture or sign-off figures.

Next
----

* Name the trunk guide that finds no strap gap, trace the two nets'
  met5 wires against the bands, and keep every trunk net's met5 guide on a
  strap-gap row, also for the nets left with the global route's guides;
  then route again with the tree stage of a0ac341, whose port-register
  balancing counts the SRAM paths.
* Then the ECO stage on a clean route, GDS, the hand-off views and the
  whole sign-off run.
