r17: the routed ECO on a clean route
====================================

r17 takes the frozen RTL (818909b) through the flow of 9771077 from
synthesis to routing (``make route NUM_CORES=14``, on a fresh build
folder), and then runs the routed ECO stage on its route. The stages up to
routing are those of r16, and the route repeats r16's at the same thread
count: the detailed router's markers fell 57,747, 27,074, 24,541, ... to 0
after 34 iterations, as in r16, and ``make check-trunk`` read the same
figures on the routed database (88.0% of 36,490 um).

ECO, first try: only the changed cells free
-------------------------------------------

The stage as of 9771077 (``make eco PSET_ECO=on NUM_CORES=14``), with its
parasitics from the separate extraction run:

* before the ECO, at ss in func on extracted parasitics: setup -0.433 ns
  (TNS -1.454 ns), hold +0.062 ns, 3,685 slew and 119 capacitance pins;
* two clock gates' output nets got a clock buffer for clock-pin slew
  (``u_lane0/read_clk`` and ``u_lane1/u_score/u_weighted_gate.gated_clk_283``,
  seven sinks each);
* ``repair_design`` (test ports free) found 591 slew, 3 fanout and 47
  capacitance violations and resized 475 cells and inserted 53 buffers;
  ``repair_timing`` found one setup endpoint (5 cells resized) and one hold
  endpoint (1 buffer);
* legalization, with every unchanged cell locked, moved 536 cells, in all
  8,452 um, the largest move 167 um; 1,056 nets lost their wires.

The detailed route's markers after each iteration: 21,045, 4,408, 3,672,
1,761, 1,244, 930, 908, 847, 818. Iterations four to eight took 17, 11, 9,
4 and over 12 minutes, most of each on one thread. The run was stopped in
its tenth iteration.

Diagnosis. The iteration-four report put 826 of the 1,244 markers in the
box x 550 to 800 um, y 380 to 560 um: the north-east corner of lane 1's
position table (the table ends at 718.98, 456.20) and the channel between
lane 1's two tables (y 456.2 to 509.8), where the table's read data are
buffered. Short on met1 (473) and met2 (312) were most of them. A run of
the stage's steps up to the unrouting alone, on the same database, listed
every changed cell with its move: the median move was 2.7 um, but 10% of
the cells moved over 50 um and 5% over 88 um, and the longest moves were
buffers of that table and of lane 1's selection in the channel, upsized
from buf_4 to buf_12 and carried 100 to 167 um along it
(``u_lane1/u_position_table/place11021``, 167 um;
``u_lane1/u_position_table/place11010``, 163 um;
``u_lane1/u_select/wire12104``, 157 um). The channel's rows are 65% full,
but the cells stand packed near the table's pins, so an upsized cell found
a gap wide enough only far away, with every neighbour locked. Each such
move lengthened a net that already crossed the most crowded part of the
route.

ECO, second try: the neighbours free
------------------------------------

The stage now also sets free the unchanged cells whose origin lies in a
10 um square that a new or resized cell, widened by 10 um on each side,
touches (well taps stay locked), so that legalization can shift them a
little. Run on the same routed database and parasitics (the stage's
commands by hand, ``-threads 8``, with the stage's code of 21e6f27 less
its saving of the repaired route; its comments were reworded after the
run):

* the repair made the same changes (475 resized, 53 and 1 buffers, the two
  clock buffers);
* legalization moved 15,771 free cells, in all 11,542 um, the largest move
  116 um; 1,809 cells changed place or size and 1,806 nets lost their
  wires.

Markers after each iteration: 22,193, 3,850, 3,085, 877, 445, 279, 232,
214, 185, 183, 100, 47, 27, 23, 23, 23 and 0: the repair's detailed route
ended clean after 17 iterations, in 5,746 s (6,008 s with pin access and
the reports). Against the first try that is half the markers after four
iterations and under a quarter after nine, so the change stays in the
stage. Its hardest spot was the same corner: the iteration-eight report put
155 of its 185 markers in the box x 700 to 750 um, y 450 to 550 um, where
lane 1's channel opens into the lane column at the table's east edge, 103
of them shorts on met1 and 48 on met2, and iterations eight to ten took 13,
19 and 10 minutes, on one thread for most of that time. The full route had
its hardest spot there too (21 markers after its eighth iteration, cleared
by its sixteenth). The repair put five buf_12 cells there, upsized from
buf_4: three of the position table's read buffers (``place10843``,
``place10873``, ``place10984``, which the first try carried 80 to 119 um
east along the channel) and two of lane 1's buffers at the corner
(``place11064``, ``place11077``), besides a resized scan flop
(``road_word[0]``) and a new buffer.

The antenna check after that route found 167 nets over the ratio (r16's
route: 154). The first round's repair and its detailed route followed in
the same session: the repair warned that it should make only one iteration
on a detailed route (GRT-0121), made the stage's three anyway and inserted
1,114, 283 and 191 diodes and 11 jumpers, and the round's detailed route
counted 30,624 and 9,157 markers after its first two iterations. The run
was stopped there, since the stage had written no database and could not
end in the session; the clean repaired route was therefore not kept.

Two short runs then took the antenna round alone, in a fresh session, from
r17's routed database without the ECO (154 antenna nets), through the
first two iterations of the detailed route (``-droute_end_iter 2``):

.. list-table::
   :header-rows: 1

   * - repair
     - diodes and jumpers
     - markers after the detailed route's first two iterations
   * - ``repair_antennas -iterations 3 -ratio_margin 30``
     - 971, 366 and 324 diodes, 8 jumpers
     - 15,599 and 3,915
   * - ``repair_antennas -iterations 1 -ratio_margin 30``
     - 971 diodes
     - 10,520 and 1,974

So most of the markers follow the diodes dropped into a routed block
(about six for each net). The round inside the ECO's session counted
about twice as many as the fresh session with as many diodes; whether a
second detailed route in one session adds to them is not settled here,
since that round also followed the repair's changes. The stage now
repairs with one iteration a round, and its loop of up to three rounds,
each with a detailed route, stands for the repair's own iterations. It
also writes the repaired route (``6_final_repaired.odb``) before its
antenna rounds, so that they can be judged from it in a session of their
own. How long such a route takes to clear its markers is not measured
here.

Where this leaves the ECO
-------------------------

The stage stays off by default (``PSET_ECO=off``), so no figure of the
README changes: they remain r16's, which r17's route repeats, and no
sign-off run was made on an ECO result. The repair's route can end clean
in about 100 minutes; the antenna rounds after it are the open part. Next:
run the stage whole and time its antenna rounds (a round with fewer
diodes, such as a smaller ratio margin, may route faster), and make the
crowded corner take the repair more easily: either keep the
largest buffers out of the ECO's repair where their pins land in packed
rows, or give the corner more routing room in the flow itself (a soft
blockage over the channel's mouth during placement, like the one at the
mouth of the delay SRAMs' read channel), which changes every stage from
placement on. A third run with ``buf_12``, ``buf_16`` and ``clkbuf_16``
barred from the repair (``set_dont_use``) made about the same repair (475
cells resized, 51 buffers) and was stopped before its route's first
iteration ended, to leave the cores to the second; it decided nothing.

Where the trunk leaves met4 and met5
------------------------------------

``make check-trunk`` on r17's route (as on r16's): 88.0% of 36,490 um of
trunk wire on met4 and met5, against the 95% limit; by layer met1 811,
met2 2,002, met3 1,577, met4 16,646 and met5 15,454 um. A script decoded
each of the 118 trunk nets' wires and sorted the met1 to met3 segments by
length (375 pins in all):

.. list-table:: trunk wire on met1 to met3 by segment length (um)
   :header-rows: 1

   * - layer
     - under 10 um (count, length)
     - 10 to 30 um
     - 30 um and over
   * - met1
     - 254, 382
     - 9, 161
     - 2, 267
   * - met2
     - 353, 691
     - 15, 207
     - 6, 1,104
   * - met3
     - 188, 430
     - 40, 670
     - 11, 477

The short pieces (1,503 um) are pin access at the inverters. The six long
met2 runs (1,104 um) lie on one line, x = 17.25 um, along the die's west
edge: the nodes of the tree's western column (``clk_core_node_0_*``) stand
in the 30 um strip between the core's edge and the tables, at x = 14.72 um,
and their vertical legs have a met4 guide in the gcell column 13.8 to
20.7 um, which holds the VDD and VSS met4 straps (14.84 to 16.44 and 18.29
to 19.89 um). A double-width, double-spaced met4 wire finds no room there,
and the router drew the legs on met2. Most of the long met3 pieces are
horizontal legs in the channels between two tables (y near 488, 939 and
1,429 um), and the long met1 run (230 um at y = 39.27 um) is a leg along the
south edge. Moving the western nodes to the middle of a met4 strap gap (for
example x = 25.9 um, between 19.89 and 31.86) would take the met2 runs and
the met1 run back to met4 and met5 and bring the share to about 92%; the
channel legs would then hold most of what remains above the pin access.
This is not yet done: it changes the tree stage, and with it every later
stage.
