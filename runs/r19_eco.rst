r19: capped ECO routes, the rerouted nets' guides, and CI in parallel
=====================================================================

r19 runs the routed ECO again on r17's routed database (the build folder
was kept; ``make`` found every stage up to routing unchanged, so the input
is r17's route, which repeats r16's). Every figure here is from the
project's own stage reports on OpenROAD's extraction, at ss in func,
unless it says otherwise; no sign-off run was made on an ECO result.

The repair's route, capped
--------------------------

The second repair of r18 (83e7239) ran again from the start on 8 threads
and repeated r18's second run marker for marker (22,034, 3,957 and 3,024
after its first three iterations), so its route would again have spent
about three hours before reaching r18's 199 markers. Its tail is spent on
wires that the antenna stage changes again: each antenna round removes the
trunk wires and draws them again, and routes the nets that gained diodes.
The repair's route and the first two antenna rounds' routes now stop
early (``route_changes`` in ``scripts/eco_common.tcl`` takes the cap,
``-droute_end_iter 6``, so they run seven iterations, 0 to 6; the
stage's own message says "capped at 6 iterations"), each later route goes
on from their wires, and only the third antenna round's route runs to its
end (5928e00). A round that finds no net over the ratio after a capped
route still routes, without a repair, so the stage always ends on an
uncapped route.

First repair of r19 (5928e00, ``make repair PSET_ECO=on NUM_CORES=10``,
with a local CI run on 3 and 4 threads beside it): the repair made r18's
second run's changes exactly (two clock gates' output nets buffered for
clock-pin slew, ``u_lane0/read_clk`` and a gated clock of lane 1's score;
``repair_design`` resized 407 cells and inserted 61 buffers in 521 nets;
``repair_timing`` found no setup violation and inserted one hold buffer;
14,362 neighbours free; legalization moved cells by 13,002 um in all, the
largest move 165 um; 1,840 nets unrouted). The route counted 22,034,
3,957, 3,024, 1,158, 780, 529 and 406 markers and stopped there, after
2,784 s; the stage took 3,068 s.

Its report on the extraction after that route (``routed, after the repair
(its route capped, 406 markers left)``):

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - repair's own estimate (r18)
     - after the repair's route
   * - setup at ss in func
     - -0.433 ns (TNS -1.454)
     - +0.110 ns
     - -1.501 ns (TNS -42.668)
   * - hold
     - +0.062 ns
     - +0.056 ns
     - +0.034 ns
   * - pins over the slew limit
     - 3,685
     - 75
     - 1,689
   * - pins over their capacitance limit
     - 119
     - 19
     - 29

The repair made setup worse again, though it now estimated the changed
nets from placement (r18's fix). The worst path, lane 0's window from
``u_lane0/road_word[14]`` to ``u_lane0/u_window/centre_x[18]``, lost
2.1 ns on one net: ``u_lane0/u_window/net10480``, from the buffer
``place10480`` (resized from buf_4 to buf_12) to ``place10479`` about
855 um away by Manhattan distance, had 1.667 ns of wire delay and a
3.161 ns slew at its far end. Its extracted capacitance was 0.696 pF,
against 0.323 pF before the repair. The detailed route had drawn 3,589 um
of wire for it (1,280 um on met1, 1,482 um on met2), against 1,430 um
before, and it had followed the net's guides: the incremental global route
after the repair had given it 5,437 um of guides over li1 to met4 (89
boxes on met1, 95 on met2), against 1,677 um from the routing stage. That
global route ended with congestion (GRT-0115): it draws each rerouted net
again on a map that the routed nets already fill, and the nets through the
crowded lane column go round.

Fix (e5c2ed7, ``scripts/eco.tcl``): a rerouted net whose pins all lie in
gcells that its guides from the routing stage cover keeps those guides;
the others, the new nets among them, took the incremental route's. A
test of the step alone on the repaired database restored the guides of
the nets it was given.

Second repair of r19 (e5c2ed7, ``make repair PSET_ECO=on
NUM_CORES=14``): the same changes; 1,245 of the 1,904 rerouted nets kept
their guides from the routing stage (615,096 um of guides, against
637,286 um from the incremental route) and 659 took the incremental
route's; 96 nets were redrawn round the notch and the SRAMs. The route
counted 20,958, 3,837, 2,859, 999, 600 and then 367 markers after
iteration 6, in 1,999 s. After it: setup -0.983 ns (TNS -1.608 ns), hold
+0.036 ns, 1,604 slew and 31 capacitance pins. The lane paths now passed
(lane 0's worst +0.017 ns); the misses were in the path-delay group of
the core-to-fabric read data, from ``u_cdc.core_address[3]`` and ``[12]``
to ``u_cdc.fabric_read_data[25]`` and ``[31]``, through ``place7337``, a
buf_12 driving that read data's 46 pins, whose net had 1.509 ns of wire
delay (2.969 ns slew at ``fabric_read_data[25]``). Comparing the
extracted capacitance of every net before the ECO and after this route,
101 nets had gained over 0.02 pF and 46 over 0.05 pF; the largest gains
were on nets that had taken the incremental route's guides because a pin
had moved out of their old gcells, most by a legalization shift of a few
microns across a gcell's edge: ``net7337`` (2,504 um of guides before,
5,616 um after; 0.314 to 0.655 pF), ``u_lane1/net12075`` (1,952 to
6,900 um; 0.270 to 0.972 pF), the AHB ready-out port net
``ahb_hreadyout11565`` (703 to 4,319 um; 0.082 to 0.676 pF).

Fix (015fe2a): such a net keeps its guides from the routing stage as
well, with the incremental route's added, so that the detailed router can
take its old way and reach the moved pins; the procedures
(``guide_snapshot``, ``keep_guides``) moved to ``scripts/eco_common.tcl``,
and the antenna rounds now apply them to the nets that gain diodes
(91aa364).

Third repair of r19 (015fe2a, ``make repair PSET_ECO=on NUM_CORES=14``):
the same changes again. Of the 1,840 rerouted nets, the incremental route
gave new guides to 707: 198 of them got their old guides back alone
(109,938 um, against 132,129 um from the incremental route) and 509 got
them back beside the new ones; 1,133 kept the guides they had. 99 nets
were redrawn round the notch and the SRAMs. The route counted 18,444
markers after its first iteration and 168 after iteration 6, in 1,268 s;
the stage took about 36 minutes in all, with its two extractions.

.. list-table:: At ss in func on OpenROAD's extraction, after each repair's route (capped)
   :header-rows: 1

   * - figure
     - before the ECO
     - first repair (5928e00)
     - second (e5c2ed7)
     - third (015fe2a)
   * - setup WNS
     - -0.433 ns
     - -1.501 ns
     - -0.983 ns
     - +0.032 ns
   * - setup TNS
     - -1.454 ns
     - -42.668 ns
     - -1.608 ns
     - 0
   * - hold WNS (fast corner)
     - +0.062 ns
     - +0.034 ns
     - +0.036 ns
     - +0.062 ns
   * - pins over the slew limit
     - 3,685
     - 1,689
     - 1,604
     - 1,388
   * - pins over their capacitance limit
     - 119
     - 29
     - 31
     - 27
   * - markers left by the route
     - 0
     - 406
     - 367
     - 168
   * - nets over +0.05 pF against before
     -
     -
     - 46
     - 4

The slew count counts every pin of a net, the antenna diodes included, so
a net with ten diodes counts eleven times.

The antenna stage on the third repair
-------------------------------------

``make eco PSET_ECO=on NUM_CORES=14`` at 91aa364, on the third repair's
database; the stage took 5,598 s.

.. list-table::
   :header-rows: 1

   * - round
     - nets over the ratio
     - diodes
     - guides kept (alone / beside the new route's)
     - trunk nets unrouted
     - markers after the first iteration
     - route
   * - 0
     - 160
     - 1,022
     - 63 / 95
     - 124
     - 10,334
     - stopped after iteration 6, 486 markers, 1,911 s
   * - 1
     - 46
     - 516
     - 8 / 38
     - 128
     - 7,778
     - stopped after iteration 6, 1,042 markers, 1,823 s
   * - 2
     - 31
     - 332
     - 5 / 26
     - 128
     - 7,122
     - stopped after iteration 6, 1,558 markers (1,148 shorts, 409
       spacing, one min-hole), 1,734 s

The check after the third round found 24 nets over the ratio. No round
stopped with DRT-0206, so the trunk rerouting of 5e33da8 held over three
routes.

The third route was meant to run to its end, and was called without
``-droute_end_iter``, but it too stopped after iteration 6: the detailed
router keeps the last end iteration that it was given. ``6_final.odb`` of
this run is therefore not clean, and its figures are the stage's own, on
OpenROAD's extraction of a route with 1,558 markers: setup at ss in func
+0.053 ns (TNS 0), hold +0.094 ns, 1,655 slew and 26 capacitance pins.
The markers cluster on a few nets, among them the trunk net
``clk_core_node_0_0_8_8_4_0_8_4_clock`` (65), ``net12080`` (65) and
``u_lane1/net12142`` (54). Each capped route ended with more markers than
the one before (486, 1,042, 1,558), as each starts again with the trunk
unrouted and new diodes placed.

Fix (this commit): ``route_changes`` now passes ``-droute_end_iter 64``,
the router's default, to an uncapped route. The first three antenna
routes' first iterations (10,334, 7,778 and 7,122 markers) show what an
uncapped route starts from; how long its tail runs is not known.

What the stage's figures say
----------------------------

With the rerouted nets' guides kept, the ECO holds setup and hold at ss
in func on OpenROAD's extraction (+0.053 and +0.094 ns after the antenna
rounds, against -0.433 and +0.062 ns before), and the antenna nets fall
from 160 to 24. Slew stays a miss: 1,655 pins, against 3,685 before. Of
the 64 nets that the repair created, 25 have over 0.2 pF after the
repair's route (the largest 0.686 pF), and the two worst slews there
were on such nets, behind long-wire buffers that ``repair_design``
inserted: ``u_delay_line/u_sram_x0/wire13279``, a buf_12 driving 0.551 pF
to the address pin ``addr0[4]`` of the lower-left delay SRAM about 620 um
away (3.79 ns), and ``wire13309``, a buf_12 driving 0.545 pF to a scan
input and 28 antenna diodes (3.21 ns). New nets took the incremental
route's guides alone. a2146a0 gives them the guides of the net they were
split from beside the incremental route's; it has not yet run in the
stage (a session-local test on the repaired database checked only that
the step runs and hands a split net its parent's guides).

No sign-off run was made on this result, since its route is not clean.
Next: run the repair and the antenna stage again with both fixes
(``make repair eco PSET_ECO=on NUM_CORES=14``), then GDS, the hand-off
views and a whole sign-off run.

CI beside the flow
------------------

A local CI run of d7eb8f1 on a clean clone (4 threads, a repair run on
10 threads beside it) took 42 minutes: 24 for sign-off's function checks
(the bench group 1,305 s, most of it Verilator's build of the bench) and
18 for the flow to global placement and its checks, one after the other.
With the two parts side by side (77c6b55, each sign-off run writing to a
folder of its own), a local run on a clean clone took 22 minutes on 3
threads, with the same repair run beside it, and passed.
