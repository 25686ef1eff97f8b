r18: the routed ECO in two stages, its parasitics, and the antenna round
=========================================================================

r18 runs the routed ECO on r17's routed database (the build folder of r17
was kept, and ``make`` found every stage up to routing unchanged, so the
input is r17's route, which repeats r16's). The ECO is now two stages
(ff9d4cf): the repair (``make repair``, ``scripts/eco.tcl``) writes
``5_3_repaired.odb`` and reports its timing on a fresh extraction, and the
antenna rounds with the fill (``make eco``, ``scripts/antenna.tcl``) run on
it, so that a change to the rounds redoes only them.

First run: the repair with no parasitics source
-----------------------------------------------

``make eco PSET_ECO=on NUM_CORES=14`` at ff9d4cf. Before the repair, at ss
in func on the extracted parasitics: setup -0.433 ns (TNS -1.454 ns), hold
+0.062 ns, 3,685 slew and 119 capacitance pins. The repair made r17's
changes: two clock gates' output nets buffered for clock-pin slew,
``repair_design`` resized 475 cells and inserted 53 buffers,
``repair_timing`` resized 5 cells for one setup endpoint and inserted one
hold buffer; with 15,235 neighbours free, legalization moved cells by
11,541 um in all (largest move 116 um), and 1,806 nets lost their wires.
The detailed route repeated r17's second try exactly: 22,193, 3,850,
3,085, 877, 445, 279, 232, 214, 185, 183, 100, 47, 27, 23, 23, 23 and 0
markers, clean after 17 iterations, in 6,123 s.

The extraction after that route (the stage's own report, ``routed, after
the repair``) then read setup at ss in func at -1.711 ns (TNS
-18.657 ns), hold +0.048 ns, 1,458 slew and 41 capacitance pins. The
repair had made setup four times worse. The worst path, in the path-delay
group of the core-to-fabric read data (``set_max_delay`` 10 ns), ran from
``u_cdc.core_address[3]`` through ``load_slew13298``, a clkbuf_1 that
``repair_design`` had inserted, driving 0.073 pF with a 1.340 ns slew and
a 1.248 ns delay, and ended at ``u_cdc.fabric_read_data[21]`` behind a
buf_6 driving 0.669 pF (slew 1.920 ns, setup time 1.147 ns). Lane 0's
window paths from ``road_word[12]`` followed at -0.867 ns.

Diagnosis. Every resizer command in the run printed EST-0027 (no estimated
parasitics, wire load models used). The extracted parasitics annotate the
nets as they were; each net that the repair changed lost them, and the
resizer, with no parasitics source set, estimated it by wire load models.
It therefore sized new buffers and drivers as if the changed nets had
almost no wire, and the routed nets then showed their real load. After
``repair_design``, the setup pass saw one violating endpoint, at
-0.161 ns.

Fix. The repair now sets the parasitics source to the placement estimate
(Steiner trees with the kit's wire RC) before it changes anything; the
unchanged nets keep the extracted parasitics. Two other ways failed in a
run of the repair alone on the same database:

* the ``detailed_routing`` source, which estimates changed nets from the
  global route, stopped ``repair_design`` with RSZ-0074 (no tree from the
  global route for ``u_lane1/u_select/net6854``, one pin of six reached);
* setting any source before the detailed placer had built its grid ended
  the run at the first inserted buffer (signal 8 in the placer's position
  check, ``dpl::Opendp::pointOffMacro``), so the stage runs a detailed
  placement with every cell locked first, which moves nothing.

With the placement source, the repair alone resized 407 cells and inserted
61 buffers (``repair_design``), found no setup violation, inserted one hold
buffer, and its estimate read setup +0.110 ns, hold +0.056 ns, 75 slew and
19 capacitance pins, against -1.711 ns, +0.048 ns, 1,458 and 41 measured
after the first run's route. This is an estimate before routing; the
second run below measures it after the route.

The antenna round on the first run's repaired route
---------------------------------------------------

The antenna stage ran on the first run's repaired route (its timing apart,
the route is clean, so the round could be judged on it). The check found
167 nets over the ratio (189 pins); the repair, with one iteration, found
296 violations on its own wires and inserted 1,114 diodes. The round's
detailed route counted 10,552, 2,207, 1,762 and 793 markers after its first
four iterations, and then stopped the stage with DRT-0206
(checkConnectivity): eleven clock nets had pins that their wires no longer
reached, ten of them under the trunk rule (``clk_core_tap_52_clock``,
``clk_core_tap_88_clock``, ``clk_core_node_0_0_2_4_clock``,
``clk_core_node_2_0_3_2_clock``, ``clk_core_node_3_2_4_4_copy1_clock``,
``clk_core_node_4_2_6_4_clock``, ``clk_core_node_0_4_2_8_clock``,
``clk_core_node_3_6_4_8_clock``, ``clk_core_node_4_4_5_6_copy1_clock``,
``clk_core_node_0_0_8_8_4_0_8_4_clock``) and the fabric clock's port-buffer
net. No ECO database came out of it.

Two runs of the round alone on a copy of that repaired route (6 threads,
detailed route capped at five iterations) tried to separate the causes:

.. list-table::
   :header-rows: 1

   * - variant
     - markers after iterations 1 to 3
     - end of the fourth iteration
   * - repair with the trunk rule kept on, no detour redraw
     - 9,086, 1,842, 1,642
     - DRT-0206 on the same eleven nets
   * - check and repair in a session of their own; the routing session
       places the repair's diodes itself, unroutes the 296 nets that gained
       one and routes them again, as the repair stage does
     - 8,944, 1,766, 1,371
     - DRT-0206 on the same eleven nets

So neither the antenna check in the routing session nor the lifting of the
trunk rule during the repair causes it. The repair unrouted seven clock
nets that gained diodes (four of them over the ratio) and rewrote their
guides; none of the eleven is among them, and most of the eleven have no
diode. The second variant was not kept in the stage, since it did not help.

A detailed route on the repaired database alone, read from its file with
no antenna check, no repair and no change (the met5 keep-out as in the
stage, capped at five iterations), then showed where the fault lies: it
found 34 markers before it had changed anything, 27 min-area, 6 min-width
and one spacing, all on trunk nets, although the session that had routed
and written that database ended with none; it kept 34 and 33 after two
iterations and stopped with DRT-0206 at the end of the third, on ten
trunk nets (``clk_core_node_0_0_2_4``, ``_0_0_8_8_4_0_8_4``,
``_1_6_2_8``, ``_2_0_3_2``, ``_3_2_4_4_copy1``, ``_3_4_4_6``,
``_3_6_4_8``, ``_4_4_5_6_copy1``, ``clk_core_tap_52``, ``_88``, each
with the ``_clock`` suffix) and the fabric clock's port-buffer net. Every
one of the 130 trunk nets had different wire records in the repaired
database than in r17's route, though none of their cells had moved: the
repair's detailed route rewrote them all. So the trunk wires that the
router wrote in that route do not read back as it left them, much as the
wires that extraction had reordered did not in r16 (DRT-1010); r17's
route, read the same way by the repair, showed no such fault. Whether the
router's writing or its reading is at fault is not settled here.

The same route with the wires of the 130 trunk nets removed first, so
that the router drew them again from their guides (those of the routing
stage), ran its five iterations without the error: 979, 74, 41, 22, 22
and 7 markers. The antenna stage now removes the trunk nets' wires before
each round's detailed route (``unroute_trunk`` in ``scripts/antenna.tcl``,
5e33da8).
A run of the stage so changed, on the first run's repaired route with
its detailed route capped at six iterations (6 threads), repaired the
same 167 nets with 1,114 diodes, unrouted 125 trunk nets (the repair had
unrouted the other five) and counted 11,483, 2,287, 1,827 and 933
markers after four iterations, with no DRT-0206 at the end of the
fourth, where both runs above had stopped. Its fifth and sixth
iterations left 669 and 603 markers, its report at the end held 534, it
took 3,104 s, and the router's connectivity check at its end passed. The
antenna check then found 36 nets over the ratio on that unfinished route
(against 167 before the round). The run was in its second round at the
recording commit, so whether a round ends clean is not known; the whole
stage has not been run with the change.

Second run: the repair with the placement source
------------------------------------------------

``make repair PSET_ECO=on NUM_CORES=8`` at 83e7239, which set the
placement source, with the first antenna round still running beside it
until it stopped, and the trials above beside it on 6 threads, so its
time is not comparable with the first run's. Same parasitics before the
repair. The repair resized fewer cells
than the first run: ``repair_design`` found 574 slew, 3 fanout and 47
capacitance violations and resized 407 cells and inserted 61 buffers in
521 nets; ``repair_timing`` found no setup violation and inserted one hold
buffer. With 14,362 neighbours free, legalization moved cells by 13,002 um
in all, the largest move 165 um, and 1,840 nets lost their wires. The
detailed route's markers after each iteration: 22,034, 3,957, 3,024,
1,158, 780, 529, 406, 366, 308, 308, 217 and 199, more than the first run's
from the fourth iteration on (877 there, and 183 after ten). Its twelfth iteration took about 55 minutes, most of it on few threads,
and left 199; the thirteenth was running at the recording commit, so the
run had not ended and no timing after the route exists.

Where this leaves the ECO
-------------------------

The ECO stays off (``PSET_ECO=off``), so no figure of the README changes,
and no sign-off run was made on an ECO result. Next: run the antenna stage
on the second run's repaired route (``make eco PSET_ECO=on`` reuses
``5_3_repaired.odb`` while the repair's inputs are unchanged), with the
trunk nets drawn again before each round's route, and read the trunk's
met4/met5 share on its result, since the trunk is routed again there;
then GDS, the hand-off views and a whole sign-off run. The second
repair's legalization carried one cell 165 um, as r17's first try did;
which cell, and whether it slowed that route, is not examined here.
