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

Whole sign-off run
------------------

``signoff run signoff/pset.toml -j 11 --record`` ran whole on the database
and its GDS in 18 minutes, after the hand-off views had been rebuilt and
copied to ``views/`` (the LEF came out unchanged). It ended in SIGNOFF
FAIL with 23 checks passed, because the clocks check passed in full and
its pending row had to go. With the row removed and the other rows
renewed, a second whole run (``-j 10 --record``, 17 minutes) ended in
SIGNOFF OPEN with 24 checks passed, and routing, antenna, drc, lvs, slack
and electrical open. It wrote ``runs/signoff.csv``. Against r08:

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - setup at ss, func
     - -4.499 ns, 394 of 10,650 endpoints
     - -0.816 ns, 77 of 11,491
   * - setup at ss, shift
     - -2.459 ns, 16 endpoints
     - -0.676 ns, 5 endpoints
   * - hold at ss, tt, ff
     - -0.270, -0.265, -0.185 ns
     - +0.312, +0.070, +0.010 ns
   * - slew and capacitance at ss
     - 1,476 and 135 pins
     - 1,194 and 90 pins
   * - clock-pin slew at tt (limit 150 ps)
     - 1,141 ps, 198 pins over
     - 141.6 ps, none over
   * - port-register skew at ss (limit 0.5 ns)
     - 1.10 ns
     - 0.445 ns
   * - router markers (sign-off's count)
     - 18,395, 12,702 shorts
     - 16,194, 7,823 shorts
   * - DRC markers
     - 10,999, 20 rules
     - 6,842, 17 rules
   * - LVS
     - 940 shorts, 21,412 wires touching the SRAMs' inner met1
     - 443 shorts, 7,410
   * - antenna nets
     - 979
     - 950
   * - IR drop, power
     - 0.071%, 133.3 mW
     - 0.071%, 134.9 mW
   * - placed cells, cell area
     - 64,273, 499,136 um2
     - 62,329, 481,108 um2

The worst setup path runs from lane 0's ``weighted_penalty`` to its
``paired`` register, in the lane column where most router markers lie. The
shift-mode miss is still the handshake's held address into the fabric's
read-data register. The slew misses sit on lane 1's long wires and on the
delay SRAMs' ``dout1`` pins. The ECO stage skips a dirty database, so none
of these was repaired after routing.

Design checks and port slacks
-----------------------------

``make design-checks`` ran on the routed database. The scan flush passes
for all 16 chains (326 or 327 flops on each core chain, 141 on the fabric
chain), the reset check, the mutant proofs and the new exception check
pass, and every negative test fails as it should. Two checks fail:

- ``make check-clock``: the latest ``clk_core`` sink is reached at 3.975 ns
  at ss (mean 3.472 ns, earliest 2.817 ns), against 3.5 ns. The placement
  estimate had been 3.545 ns.
- ``make check-trunk``: 45.8% of 39.2 mm of trunk wire lies on met4 and
  met5, against 95%. The trunk's horizontal legs went to met3 (17.8 mm),
  and met5 holds only 1.6 mm of it, so the rule of double width is kept
  where the trunk is on met4 and met5, but most of the horizontal wire is
  not there. Twelve signal nets have wires above met4.

The tree stage's estimate already used met3's resistance for every clock
wire, so the 0.43 ns between estimate and route is not explained by the
trunk's layers. The leaves' detours in the congested column are a likely
cause, but this run does not separate them. Keeping the trunk's horizontal
legs on met5, between the power straps, is the next change to the tree
stage.

``make port-report`` (new) read the worst port slacks from the hand-off SDC
and SPEF, one corner a session. Every port group meets its budget at every
corner, the worst being the ``scan_in`` hold at ff (+0.050 ns) and the
strip inputs' hold at ff (+0.094 ns).
