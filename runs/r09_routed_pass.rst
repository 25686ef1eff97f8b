r09: placement density, clock entry and the second routed pass
===============================================================

r09 takes the trees of commit ad3d3c5 through a routed pass on the
floorplan of f8cca89. Before the pass, a set of trials looked at the
global-route overflow that the new trees left (6,467 tracks in the scratch
run recorded in r08) and at the 28 ps by which the latest clock arrival
missed 3.5 ns. Each trial ran the committed flow from the floorplan through
scan, repair and the trees to global routing with the routing stage's
settings, on the frozen netlist (RTL 818909b), with one change at a time.

Trials after the trees
----------------------

Trials a to f ran on 4 threads, g and h on 2, and i on 3. "Latest" is the latest
``clk_core`` arrival at ss after the tree stage's repair, on placement
parasitics. The setup slack is the router's estimate after global routing.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow (met1, met2, total)
     - wire demand (gcell edges)
     - setup WNS at global route (ns)
     - latest arrival (ns)
     - hold buffers
   * - r08's scratch run
     - none (density 0.60, ``clk_core`` at the south edge's centre)
     - 4,542, 446, 6,467
     - 490,194
     - -0.515
     - 3.528
     - 412
   * - a
     - ``clk_core`` on the notch's south edge, 5.5 um from its corner
     - 4,554, 696, 6,805
     - 498,093
     - -1.667
     - 3.184
     - 425
   * - b
     - a, and one site of padding right of every cell at legalization
     - 6,882, 985, 9,420
     - 516,559
     - -1.178
     - 3.160
     - 418
   * - c
     - b, with the padding in global placement too, at density 0.66
     - 18,569, 6,793, 29,943
     - 552,363
     - -1.065
     - 3.156
     - 409
   * - d
     - a, at density 0.68
     - 2,816, 495, 4,562
     - 463,405
     - -1.038
     - 3.231
     - 406
   * - e
     - a, at density 0.76
     - 4,365, 822, 6,872
     - 462,269
     - -2.396
     - 3.146
     - 347
   * - f
     - d, without timing-driven placement
     - 13,705, 6,442, 25,026
     - 518,900
     - -1.936
     - 3.440
     - 418
   * - g
     - density 0.64, ``clk_core`` at the south edge
     - 3,467, 453, 4,877
     - 469,266
     - -0.157
     - 3.537
     - 394
   * - h
     - density 0.72, ``clk_core`` at the south edge
     - 2,820, 463, 4,453
     - 448,295
     - -0.747
     - 3.543
     - 360
   * - i
     - density 0.68, the lower delay SRAMs mirrored (MX) so that their
       write faces look into the delay channel, south band 42 um
     - 6,357, 1,733, 9,800
     - 477,294
     - -1.208
     - 3.601
     - 392

Most of the overflow is on met1, while the router's own two-dimensional
report lists only about 550 overflowing gcells. Three tests on the
database of r08's scratch run ruled out the clock's extra layer as the
cause. A layer adjustment on met5 is not applied at all, since met5 is
outside the signal range, and a region adjustment of 0.9 over the whole
die halved met5's capacity but left the total at 6,592. Without met5 for
the clock, the total was 6,977. The global router's other engine
(``-use_cugr``) reported 101,104 tracks of overflow on the same database
and was not pursued.

Padding did the opposite of what it does on a smaller block. Every site
that it opens lengthens the nets around it, and the demand grew faster
than the relief at the pins. Tighter packing helped for the same reason,
up to the point where the lanes' selection cells crowd their own gcells.
Between 0.64 and 0.72 the total changed little, and the flow now places at
0.68. Timing-driven placement stays: without it the wire grew by 12%.

The clock entry
---------------

From the notch's inner corner the stem to the trunk's top node is 150 um
instead of 951 um, and the latest arrival fell by 0.34 ns (trial a). The
plan with that change was reviewed before it was adopted, and the review
found that a pin on the notch's edge can only be fed through the link
receiver, which fills the notch (R26 in ``doc/design_review.rst``). The
entry therefore stays at the south edge's centre. The placement estimate
uses met3's resistance for the clock wires, and the stem is routed on
met4 and met5 at double width, so the routed database decides the
insertion delay.

Turning the lower delay SRAMs' write faces toward the finders (R20, trial
i) made things worse. Their read faces then look into the south band, and
the cluster list leaves them there for both lanes, so lane 1's read
channel and the column's foot took the traffic that the delay channel lost
(9,800 tracks against 4,562), as ``r09_i_congestion.png`` shows. R20 stays
open with this result.

Routed pass
-----------

The flow of commit e114013 (density 0.68, ``clk_core`` at the south edge)
ran from the floorplan to the hand-off views, on 10 threads up to the
trees and 14 for routing. The trees and their repair:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - note
   * - placement and repair
     - +0.812
     - -0.271 (before the trees)
     - 2,364,484 um2 with the SRAMs
   * - trees, repair and legalization
     - +0.526
     - +0.106
     - 390 hold buffers, latest arrival 3.545 ns at ss on placement
       parasitics
   * - global route, router's estimate
     - -0.919
     - +0.054
     - 4,494 tracks of overflow

The global route after the trees::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            274908        135243           49.20%             4 /  1 / 3096
    met2            271057        150385           55.48%             2 /  4 / 389
    met3            223571         86677           38.77%             3 /  0 / 945
    met4            192221         75229           39.14%             1 /  2 / 52
    met5            130905          4734            3.62%             1 /  0 / 12
    Total          1092662        452268           41.39%            11 /  7 / 4494

``r09_congestion.png`` shows where it lies: in lane 1's read channel, at
the west end of the delay channel, in the finders' band and along the
south band, and no longer in lane 0's read channel.

A first attempt at the detailed route, capped at 21 iterations on 10
threads, was stopped after three of them (110,076, 77,440 and 73,206
markers), because at 16 to 20 minutes an iteration it would not have
ended in the time available. The route then ran again from the global
route with ``PSET_ROUTE_OVERFLOW=allow`` and ``PSET_ROUTE_ITERATIONS=7``
(eight iterations) on 14 threads, and took 131 minutes:

.. list-table::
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
   * - markers
     - 110,076
     - 77,440
     - 73,206
     - 48,782
     - 39,061
     - 33,351
     - 29,924
     - 27,847

The last report, by layer::

    Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4   via4   met5
    Cut Spacing         10      0      5      0      3      0      0      0      1      0
    Metal Spacing        0   3895      0   2549      0    679      0    201      0     12
    Min Hole             0      2      0      1      0      0      0      0      0      0
    Short                0  12607      7   6084      2   1299      1    481      0      8

Of the 17,368 marker boxes in the router's report, 12,339 lie in the lane
column, 3,751 in the finders' band, 735 beside the delay SRAMs and 543 on
the tables' side. The router drew 3.25 m of wire (r08: 3.62 m), 2.2 mm of
it on met5. The ECO stage passed the dirty database on unchanged, and the
hand-off views were built from it and passed their own checks.
The figures above were read from the routing log before a later ``make``
call without the overflow setting started the global route again and
overwrote that log. That call stopped at the overflow, before detailed
routing, and left the routed database as it was.
