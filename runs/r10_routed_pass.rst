r10: trunk legs on met5, global-route capacity and the third routed pass
=========================================================================

r10 takes the frozen netlist (RTL 818909b) through a third routed pass on
the floorplan, placement density and trees of r09 (flow e114013). Two
faults of r09's route were traced first, each on r09's own tree database
with the routing stage alone, and both fixes went into the pass.

Where r09's route failed
------------------------

The detailed router's last report of r09 (17,368 marker boxes) was binned
over the die in 50 um squares and laid over the cell density of the same
squares. The markers do not follow the density. The column between the
tables and the delay SRAMs is 0.5 to 0.9 full over its whole height, but
about 10,000 of the boxes lie between y = 900 and 1,300 um, where lane
0's score and selection logic meets the mask's outputs to the second finder row and
the table channel between the lanes. Squares at 0.72 to 0.82 further
south, around x = 800 um and y = 700 um, have none. A second group lies in the front band
under the notch's south edge (x = 1,250 to 1,350 um), whose rows next to
the strip pins are 0.90 to 0.99 full.

The marker sources in the first group are lane 0's ``u_score`` nets in
10,790 of the entries, and more than half of the markers are on met1.
The global route had shown no overflow there, and it used only 39% of met3 and met4
over the whole die. Its met1 capacity in the dense rows was taken as 85%
of the tracks (adjustment 0.15), more than the pin access leaves to the
detailed router.

The clock trunk's horizontal legs had guides on met5, but were drawn on
met3. A met5 guide is one gcell (6.9 um) tall, and the routing stage opens
met5 only over the trunk's guides. A 3.2 um trunk needs its doubled
spacing on both sides, so the opening could not hold it, and the router
took the next horizontal layer down. The trial v2 below bears this out.

Trials on r09's trees
---------------------

Each trial ran the routing stage on r09's tree database on 7 threads, with
two detailed-route iterations. r09's own route ran on 14 threads.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global-route overflow (met1, met2, met3, total)
     - setup WNS at global route (ns)
     - markers after iteration 0 and 1
     - trunk wire on met3 / met4 / met5 (mm)
   * - r09
     - none
     - 3,096, 389, 945, 4,494
     - -0.919
     - 110,076 and 77,440
     - 18.0 / 16.5 / 1.6
   * - v1
     - global-route adjustment 0.40 on met1 and 0.20 on met2 (was 0.15
       and 0.05)
     - 8,555, 2,146, 2,762, 13,966
     - -1.401
     - 113,724 and 67,702
     - 18.3 / 18.2 / 2.7
   * - v2
     - met5 opened two gcells around each trunk guide
     - 3,096, 389, 945, 4,494
     - -0.919
     - 106,320 and 76,011
     - 7.2 / 17.0 / 13.4

The trial v1 cut the demand on met1 and met2 by 14,500 gcell edges and
raised it on met3 and met4 by 37,000, since the moved wires detour. Its
global route reports three times the overflow,
because met1 now shows the capacity that the detailed router finds, and the
overflow now marks the column's junction at y = 1,100 to 1,250 um, where
r09's markers were. After the first iteration the detailed router had 11%
fewer markers than with the old capacity, with met1 shorts down from 41,336
to 30,084 and met3 shorts up from 3,616 to 7,426. The router's setup
estimate got 0.48 ns worse for the same reason.

In v2 the trunk on met4 and met5 rose from 45.8% to 75.8% of its wire.
Most of the 7.2 mm left on met3 lies along the notch's south edge
(y = 1,059 to 1,073 um), where the tree's north-east node sits, and along
the top edge over lane 0's road table. There met5 has no legal track
between the notch or the die's edge and the nearest strap.

Both changes went into commit bddb631.

Routed pass
-----------

The flow of commit bddb631 ran from the floorplan to the GDS on 14 threads,
with ``PSET_ROUTE_OVERFLOW=allow`` and ``PSET_ROUTE_ITERATIONS=9``. The
stages up to the trees gave r09's figures exactly (setup +0.812 and hold
-0.271 ns after placement, 390 hold buffers, +0.526 and +0.106 ns after the
trees). The global route after the trees::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            195011        123291           63.22%             4 /  1 / 8555
    met2            226584        147828           65.24%             1 /  4 / 2146
    met3            223571        113689           50.85%             5 /  1 / 2762
    met4            192221         85254           44.35%             1 /  2 / 386
    met5            130905          5220            3.99%             2 /  1 / 117
    Total           968292        475282           49.08%            13 /  9 / 13966

``r10_congestion.png`` shows the overflow. Besides the channels of r09 it
now marks the column's junction, and a few nets detour through the notch,
where the global route gives no capacity.

Ten detailed-route iterations on 14 threads took 186 minutes and left
18,400 markers, against 27,847 after eight in r09:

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
     - 8
     - 9
   * - r09
     - 110,076
     - 77,440
     - 73,206
     - 48,782
     - 39,061
     - 33,351
     - 29,924
     - 27,847
     -
     -
   * - r10
     - 112,035
     - 67,548
     - 62,141
     - 42,125
     - 33,386
     - 28,932
     - 24,828
     - 22,155
     - 20,010
     - 18,400

The last iteration took 47 minutes, four times the one before it. The
last report, by layer::

    Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4   via4   met5
    Cut Spacing          5      0      2      0      6      0      2      0     15      0
    Metal Spacing        0   1803      0   1189      0    518      0    534      0    368
    Min Hole             0      1      0      0      0      0      0      0      0      0
    Short                0   6779     20   3587      2   2013      0   1139     21    396

The marker boxes of the router's report, by region:

.. list-table::
   :header-rows: 1

   * - region
     - r09
     - r10
   * - lane column
     - 11,144
     - 5,933
   * - of which the junction, y = 900 to 1,300 um
     - 10,077
     - 5,477
   * - finders' band
     - 3,731
     - 1,537
   * - tables' side (read channels, table channel, west band)
     - 975
     - 3,576
   * - delay SRAMs' arm
     - 1,518
     - 2,985
   * - notch
     - 0
     - 455
   * - all
     - 17,368
     - 14,486

The lane column lost almost half of its markers, and the finders' band
more than half.
The channels beside the tables and the delay SRAMs took part of the
traffic that moved up to met3 and met4, and their markers doubled or
tripled. Two faults are new. The global route sent a few nets through the
notch, whose capacity it sets to zero only from 15 um inside the notch's
edges, and the detailed router followed them: 455 markers are shorts of
the second finder row's nets, ``finder_words``, a scan-enable net and one
trunk net with the notch's obstructions. ``r10_routed.png`` shows their
wires in the notch. And met5, opened around the trunk guides, now carries
signal wire too, with 764 markers on met5 (r09: 20). The router drew
3.34 m of wire, 23.7 mm of it on met5.

The ECO stage found the route dirty and passed the database on unchanged,
so antennas, setup, hold, slew and capacitance were not repaired after
routing. On the router's estimate the setup slack is -1.389 ns and the hold
slack -0.054 ns.

Whole sign-off run
------------------

The hand-off views were rebuilt from the database and passed their own
checks. The LEF came out unchanged, and the renewed ss model was copied to
``views/``. ``signoff run signoff/pset.toml -j 10 --record`` then ran whole
and ended in SIGNOFF FAIL with 23 checks passed, because the clocks check,
which passed in r09 and had no pending row, failed on the port-register
skew. With a row added for it and the other rows renewed, a second whole
run (``-j 12 --record``, 17 minutes) ended in SIGNOFF OPEN with 23 checks
passed, and routing, antenna, drc, lvs, slack, clocks and electrical open.
It wrote ``runs/signoff.csv``. Against r09:

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r10
   * - setup at ss, func
     - -0.816 ns, 77 of 11,491 endpoints
     - -2.533 ns, 139 of 11,491
   * - setup at ss, shift
     - -0.676 ns, 5 endpoints
     - -2.533 ns, 6 endpoints
   * - hold at tt and ff
     - +0.070 and +0.010 ns
     - -0.101 and -0.117 ns, 20 and 35 endpoints
   * - slew and capacitance at ss
     - 1,194 and 90 pins
     - 1,427 and 109 pins
   * - port-register skew at ss (limit 0.5 ns)
     - 0.445 ns
     - 0.742 ns, 4 of 388 port registers over
   * - router markers (sign-off's count)
     - 16,194, 7,823 shorts
     - 13,332, 9,000 shorts
   * - DRC markers
     - 6,842, 17 rules
     - 5,556, 12 rules
   * - LVS
     - 443 shorts, 7,410 wires touching the SRAMs' inner met1
     - 296 shorts, 21,670
   * - antenna nets
     - 950
     - 996
   * - power
     - 134.9 mW
     - 135.1 mW

The worst setup path in both modes is now the handshake's held address
(``u_cdc.core_address``) into the fabric's read-data register, a crossing
held to 10 ns by ``set_max_delay``, and it is 1.9 ns longer than in r09.
The hold misses run from lane 1's table words into the scan inputs of
lane 0's position-table capture registers, which are also the tree's
latest sinks (4.111 ns, below), so the capture clock is late there. The
setup miss has not been traced to a wire yet. Clock-pin slew at tt is
143.7 ps, within 150 ps, and the IR drop is 0.071% as in r09. Most of the router's shorts are between
signal nets. About 800 of its 9,981 short boxes involve a supply net,
mostly on met3 and met4, and a few on met5 are trunk wires against the
straps over the tables.

Design checks
-------------

``make design-checks`` stopped at the failing clock check, and the rest
ran with ``make -k``. The scan flush passes for all 16 chains, and the
reset check, the mutant proofs and the exception check pass. Every
negative test fails as it should. Two checks fail:

- ``make check-clock``: the latest ``clk_core`` sink is reached at
  4.111 ns at ss (mean 3.599 ns, earliest 2.826 ns), against 3.5 ns
  (r09: 3.975 ns). The trunk's lower resistance on met5 did not show,
  and this run does not separate the leaves' detours from the trunk.
- ``make check-trunk``: 70.8% of 41.6 mm of trunk wire lies on met4 and
  met5 (met3 8.9 mm, met5 11.5 mm), against 95%, and 184 signal nets have
  wire above met4 (r09: 12), in the met5 openings around the trunk.

What comes next
---------------

- Close the notch to the global route up to its edges, so that no guide
  leads into it.
- Open met5 only in the strap gap that a trunk leg uses, which keeps
  signals off met5 and the trunk off the straps.
- Keep the tree's north-east branch off the notch's edge, where met5 has
  no legal track.
- Relieve the lane column's junction and the tables' channels, which now
  hold most of the markers.
- Trace the setup and hold misses and the skew to their wires, once the
  route is clean enough for the ECO stage.
