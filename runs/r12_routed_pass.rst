r12: the first routed pass at 30%
==================================

r12 takes the frozen netlist (RTL 818909b) through the committed flow on
the 30% outline of r11, with the routing stage's fixes for the notch, the
trunk's combs and met5, to a routed database, a GDS, the hand-off views
and a whole sign-off run. Synthesis, the floorplan, placement, scan and the
trees ran once, on 14 threads, with the scripts of 8f27764, which are
unchanged at 6fc3a88. The routing stage ran three times on that tree
database, because its first two attempts stopped on faults of the stage
itself, and the detailed route then ran twice side by side, as described
below.

Trees
-----

The tree stage built 1,011 leaf drivers (758 of them clock-gate copies) and
107 taps in 45 of 8 x 8 regions of 270 x 236 um, a trunk of 61 inverters
with six on the way to every tap, and a 954 um stem. It split 76 leaf
drivers and 19 taps for slew, and added 435 hold buffers. Setup and hold
slack after its repair were +0.579 and +0.119 ns on placement parasitics,
and the setup skew 0.49 ns.

``make check-clock`` on the tree database gives 3.614 ns at the latest
``clk_core`` sink at ss with the derates (3.256 ns without them), against
the 3.5 ns limit. That figure uses the placement estimate of the wires.

Routing stage: three attempts
-----------------------------

The global route took 82 s. The router's total overflow was 2,375 tracks
(met1 1,531, met2 165, met3 589, met4 7, met5 83), and its congestion
report, which counts an overflowing gcell once per direction, sums to 202
tracks. The overflow lies at the tables' read faces in the west channels,
at the delay SRAMs' faces and in the south band under them
(``r12_congestion.png``: cells by unit, SRAMs grey, the notch black,
overflowing gcells red). The notch detours redrew 47 nets (209 guide cells
dropped, 261 added). Setup WNS at global route was -0.904 ns (TNS -43.1
ns) and hold WNS -0.020 ns, on the router's estimate.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - attempt
     - what happened
     - fix
   * - 1
     - The trunk rule was set before antenna repair. The repair's
       incremental global route dropped it again on 21 trunk nets
       (GRT-0273, "Disabled NDR (to reduce congestion)"), which would have
       left them at single width. Stopped by hand.
     - 45da365: the rule is set after antenna repair, and the ECO stage
       takes it off around its own incremental global routes and puts it
       back before detailed routing.
   * - 2
     - The repair's incremental global route ran 20 minutes on one thread
       and stopped with GRT-0232 ("Routing congestion too high") on the
       overflow that the global route had left.
     - 6fc3a88: ``repair_antennas -allow_congestion``, as the global route
       itself allows it.
   * - 3
     - Five rounds of antenna repair in 85 s: 1,350, 512, 147, 59 and 29
       nets over the ratio at the start of each round, 372 jumpers and
       7,367 diodes in all. 83 trunk nets under the rule, all 83 guided as
       combs. Detailed routing started.
     -

Detailed route
--------------

Two detailed routes ran from the third attempt's global route. The first
(r12-full, 11 threads) is the committed stage as it stands: antennas
repaired, up to 64 iterations. The second (r12, 10 threads) is a capped
pass, ``make route PSET_ROUTE_OVERFLOW=allow PSET_ROUTE_ITERATIONS=7``,
in a build folder of its own with a copy of the tree database. It ran the
global route again, with the same result (2,375 tracks, 47 nets redrawn
around the notch, 83 trunk nets guided as combs), skips antenna repair and stops
after iteration 7, so that a routed database, its GDS and a whole sign-off
run could be had within the session. r12-full was stopped after its
fourteenth iteration, once r12 had given its database. Both ran the
flow of 6fc3a88.

.. list-table:: router markers after each iteration
   :header-rows: 1

   * - iteration
     - r12-full (diodes placed)
     - r12 (capped, no diodes)
     - r11 trial (r11 flow, no diodes)
   * - 0
     - 53,975
     - 48,114
     - 
   * - 1
     - 30,780
     - 25,228
     - 50,129
   * - 2
     - 28,215
     - 22,885
     - 23,885
   * - 3
     - 9,796
     - 7,744
     - 21,661
   * - 4
     - 4,649
     - 3,792
     - 7,054
   * - 5
     - 3,272
     - 2,412
     - 2,433
   * - 6
     - 2,601
     - 2,030
     - 1,298
   * - 7
     - 2,315
     - 1,864 (end)
     - 1,042
   * - 8 to 13
     - 2,153, 2,038, 1,837, 1,725, 1,502, 1,439
     -
     - 918 to 414

The r11 trial counted its iterations from 1, so its column is shifted by
one. From iteration 10 on, r12-full's iterations slowed from about 5
minutes to over 15, most of it on one thread in a few hard regions, while
the markers fell by 5 to 10% an iteration. It would not have ended within
the session, and it was stopped without a database.

Where r12's 1,864 markers lie
-----------------------------

The detailed router's report of r12 was read marker by marker (1,473
shorts, 389 spacing, 2 cut spacing; 726 on met1, 425 on met2, 427 on met3,
206 on met4 and 78 on met5).

* 906 markers, almost half, involve 19 trunk nets: 646 shorts between a
  trunk net and an SRAM (met1 to met4), 164 against ``VDD`` or ``VSS``,
  most of them on met3 at the edges of the SRAMs' supply rings, and 92
  against signal nets. The worst nets are the nodes of the west column
  (``clk_core_node_0_2_1_4_clock`` alone has 98). The trunk's combs drop
  their met4 legs straight from the strap-gap row to each pin, and where
  a table lies between the two the leg's guide crosses the SRAM, whose
  obstructions cover met1 to met4. The router has no legal way along the
  guide and shorts through the macro. Sign-off's LVS counts the same wires
  as 7,517 faults at the SRAMs' edges (2,657 on the 1 kB macros and 4,860
  on the 2 kB ones).
* 450 markers lie in one 200 um square, x = 1,000 to 1,200 and y = 400 to
  600, where the lane column meets the mouth of the delay SRAMs' read
  channel: 332 on met1, from lane 1's ``u_score`` nets (639 of the
  sources) crossing the delay line's read data. This is the densest spot
  of the lane column.
* The rest spread along the tables' read channels and the south band.

Sign-off of r12
---------------

GDS: the ECO stage passed the dirty database on unchanged. ``make gds``,
``make handoff`` and ``make handoff-views`` ran on it, and then
``signoff run signoff/pset.toml -j 12 --record`` (14 minutes) and ``make
-k design-checks CHAINS_EXPECTED=1``.

Verdict: SIGNOFF OPEN, 22 passed; open: routing, antenna, drc, lvs, slack,
clocks, electrical and goals. Against r10 (38%, ten iterations):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - r10
     - r12
   * - setup at ss, func
     - -2.533 ns, 139 of 11,491 endpoints
     - -0.393 ns, 24 of 11,484 endpoints, worst from lane 1's position
       table (``dout0[4]``) into ``position_read_word[4]`` (an estimate,
       on the SRAM's typical view)
   * - hold, worst of ss, tt and ff
     - -0.117 ns at ff
     - +0.045 ns (passes)
   * - port-register skew at ss (limit 0.5 ns)
     - 0.742 ns, 4 of 388 over
     - 0.585 ns, 3 of 385 over, the earliest a delay-line capture
       register at 2.537 ns against a mean of 3.122 ns
   * - sign-off routing violations
     - 13,332
     - 1,831 (616 met1 shorts, 442 met2, 275 met3, 139 met4)
   * - DRC markers
     - 5,556 in 12 rules
     - 1,128 in 10 rules (m1.2 914, m2.2 79, m3.2 58, m5.2 34, m4.2 20)
   * - LVS
     - 296 shorts, 21,670 wires at the SRAMs' edges
     - 26 shorts, 7,517 wires at the SRAMs' edges
   * - nets over the antenna ratio
     - 996
     - 867 (antennas not repaired in the capped pass)
   * - slew and capacitance at ss
     - 1,427 and 109 pins over
     - 793 and 81 pins over, the worst a scan input of lane 1's selection
       (3.345 ns) and the delay SRAM's ``addr0[6]`` (3.012 ns)
   * - power and static IR drop (estimates)
     - 135.1 mW, 0.071%
     - 134.4 mW, 0.07% (1.29 mV) per rail, fed over every met5 pin shape
   * - die area
     - 3.860 mm2
     - 4.110 mm2 (goal 3.903 mm2)
   * - wire length
     - 3.343 m
     - 3.128 m

Design checks on r12's database: scan shift passes on all 16 chains and
its broken copy fails; the reset check, the mutant proofs and the timing
exceptions pass, each with its broken copy failing. ``make check-clock``
fails at 3.561 ns at the latest ``clk_core`` sink against 3.5 ns (r10:
4.111 ns), with the earliest sink at 2.500 ns and a mean of 3.134 ns.
``make check-trunk`` fails at 73.3% of 38.1 mm of trunk wire on met4 and
met5 (r10: 70.8%), with 5.9 mm on met2 and 2.4 mm on met1, and 4 nets with
wire above met4 (r10: 184). All 81 trunk nets carry the double rule.

The hand-off views were built and checked on r12's database and are
committed in ``views/``. The model gives ``clk_core`` an insertion delay of
2.180 to 3.704 ns and ``clk_fabric`` 0.751 to 0.969 ns (rising, ss with
the derates).

Trial: combs kept off the SRAMs
-------------------------------

The routing stage now draws a comb only on a track from which no met4 leg
crosses an SRAM's gcells (``legs_clear`` in ``flow/scripts/guides.tcl``),
and a trunk net without such a track keeps the global route's guides. It
also deletes a DRC report left by an earlier run before its detailed
route: r10's report was still in the reports folder, where the ECO stage
would have read it as this route's. The trial ran the changed stage on
r12's tree database with the capped settings and a cap of five iterations
(``PSET_ROUTE_ITERATIONS=4``, 6 threads).

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (combs across the SRAMs)
     - trial (combs kept off them)
   * - trunk nets as combs, left with the global route's guides
     - 83, 0
     - 74, 9
   * - markers after iterations 0 to 4
     - 48,114, 25,228, 22,885, 7,744, 3,792
     - 47,866, 23,761, 21,920, 6,560, 2,614
   * - markers on trunk nets at the end (against an SRAM, against a supply)
     - 906 (646, 164), after iteration 7
     - 10 (2, 0), after iteration 4
   * - markers in the square at the delay read channel's mouth
     - 450 after iteration 7
     - 668 after iteration 4
   * - trunk on met4 and met5 (``make check-trunk``)
     - 73.3% of 38.1 mm
     - 82.4% of 41.6 mm (met3 4.6 mm, met2 2.0 mm, met1 0.7 mm)
   * - latest ``clk_core`` sink at ss (``make check-clock``)
     - 3.561 ns
     - 3.584 ns (mean 3.167 ns, earliest 2.510 ns)

The trunk's markers are gone, and the markers left are met1 markers among
the lane logic (1,822 of the trial's 2,614 are on met1), most of them at
the mouth of the delay SRAMs' read channel. The nine nets that keep the
global route's guides put 4.6 mm of trunk on met3, so the trunk's share
rose only to 82.4%, and the insertion delay still misses 3.5 ns by 0.08 ns.
The trial's database is a five-iteration route and was not signed off.
r13 (``r13_routed_pass.rst``) repeats r12's capped pass of eight
iterations with this change and signs it off.

Next
----

* The uncapped routing stage with the combs kept off the SRAMs, from the
  start of a session, to see whether it converges, then the ECO stage on
  a clean route.
* The lane logic at the delay read channel's mouth: the densest spot of
  the lane column and the largest group of markers left.
* Guides of their own for the nine trunk nets that have no clear comb
  track, on met4 and met5 around the SRAMs, and the insertion delay.
