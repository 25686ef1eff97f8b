r23: tie cells, straight guides tried, and drivers sized on the extracted wires
===============================================================================

r23 starts from r21's global placement and scan (unchanged stamps) and
redoes placement, the clock trees, routing and the routed ECO. Figures are
the stages' own, on OpenROAD's extraction with the kit's maximum-RC rules
at ss in func, unless a line says otherwise.

Cause: r22's detours
--------------------

Of the 229 nets over the slew limit in r22's sign-off, 169 had routed wire
longer than 1.8 times their pins' half perimeter and over 400 um more; the
route held 294 such nets. ``u_config/net8091`` joined two buffers 540 um
apart along the channel between the lanes, and its guides from the global
route went up to the die's north edge and over to its west edge: 2,365 um
of wire (921 um on met1), 0.55 pF, and 2.06 ns of slew at ss at the far
buffer, with eleven antenna diodes. The guides of r21's route were already
like that (49 guides, 2,370 um of wire), so the ECO inherited them. Split
by where the slew arises, 62 of the 229 nets had over 0.85 ns at their
driver's own pin (``buf_4`` drivers on 36 of the rest too), and 152 had a
driver under that and the miss on the wire.

The repair of r22 had resized some of these drivers, but ``repair_design``
judges a changed net by a Steiner tree between its pins, while the net
keeps its detoured route. On r22's sign-off parasitics, a ``buf_16`` in
place of ``u_lane0/place11041`` (``buf_4``) takes
``u_lane0/u_position_table/u_macro/din0[14]`` from 2.267 to 0.698 ns, and
``replace_cell`` keeps the net's extracted parasitics.

Tie cells (dce010e)
-------------------

``scripts/place.tcl`` now gives every tie load a ``conb_1`` of its own
(``repair_tie_fanout``). The ten tie cells became 38, and
``u_delay_line/_323_``, one tie-high cell driving the four delay-SRAM
wrappers over 1,484 um, is gone. Placement on 14 threads took 34 s, with
the same slack as r21's (setup +1.052 ns, hold -0.399 ns before the trees).

First route: straight guides (dce010e, stopped)
-----------------------------------------------

The routing stage drew the guides of detoured nets straight after the
global route (315 nets, 405.6 mm of guide gcells to 283.5 mm) and again
after antenna repair (289 nets, whose incremental route had sent most of
them round again). On 14 threads the detailed route counted 143,934,
70,469, 52,081 and 30,632 markers after its first four iterations, and
about 25,000 well into the fifth after 13 minutes. r21's route had 58,968
and 7,593 after its first and fourth, and 2,028 after its fifth, and r23's
own route with the detours kept 57,836, 7,482 and 1,803. It was stopped. The detours are the global router's answer to
the channels' load, and the straight guides put that load back.

Two trials of the ECO on r21's route, with scripts of the working tree,
also drew detoured nets straight for the repair's route. With the 460
rerouted nets whose guides held a detour, the route's first iteration
passed 77,000 markers at 80%; with only the 88 detoured nets still over
their limits after the sizing below, it counted 34,145, 7,951, 5,758,
3,775 and 3,144 in its first five iterations, against r22's 17,238, 3,113,
2,379, 883 and 568. Both were stopped, and neither the routing stage nor
the ECO draws guides straight (6274fab).

Route (6274fab flow)
--------------------

``make route NUM_CORES=8`` on the tie-cell placement and its trees, with
the straight guides taken out again. The global route left 262 tracks of
overflow by the congestion report (r21 242), antenna repair placed 7,281
diodes in five rounds, and the detailed route ended clean after sixteen
iterations (57,836, 28,224, 25,981, 7,482 and 1,803 markers after the
first five) in 2,769 s; the stage took 3,011 s. The route stage's stamp
was renewed by hand afterwards, since the procedures for straight guides,
which the stage no longer called, had been removed from
``scripts/guides.tcl`` while it ran.

Routed ECO (6274fab)
--------------------

``make gds NUM_CORES=14``. Before ``repair_design``, the repair sizes
drivers on the extracted wires: each net with a pin over its slew or
capacitance limit, driven by a buffer or inverter and not a clock net,
gets the next larger size of its driver's kind, in up to four passes.

.. list-table::
   :header-rows: 1

   * - step of the repair
     - pins over the slew limit
     - pins over capacitance
   * - the route, before the ECO
     - 3,502
     - 114
   * - sizing pass 1 (396 drivers up)
     - 1,972
     - 33
   * - pass 2 (211)
     - 1,267
     - 27
   * - pass 3 (119)
     - 760
     - 27
   * - pass 4 (71)
     - 647
     - 27

Two clock-gate nets were buffered for clock-pin slew, and their gate
nets took the trunk rule (87 trunk nets). ``repair_design`` then found
405 slew, 5 fanout and 30 capacitance violations, resized 176 cells and
inserted 39 buffers in 305 nets, and ``repair_timing`` resized two cells
for two setup endpoints. 2,176 cells were new, resized or moved and 2,286
nets lost their wires; the repair took 144 s. Its route stopped once with
DRT-1231 (``u_mask/g_word[5].value[2]``, ``RESET_B``) and ran again with
that net unrouted: 18,588, 2,963, 2,214, 585, 275, 180 and 159 markers
after iterations 0 to 6, in 545 s.

One antenna round found 164 nets over the ratio and placed 1,097 diodes,
and its route ended clean after fourteen iterations (8,993 markers after
the first, 1,186 s). The check then found 52 nets over the ratio.

.. list-table::
   :header-rows: 1

   * - figure
     - r23 route, before the ECO
     - after the repair's route (159 markers)
     - after the antenna stage
     - r22 after its antenna stage
   * - setup WNS at ss in func
     - -0.243 ns
     - +0.140 ns
     - +0.121 ns
     - +0.050 ns
   * - hold WNS at ff
     - +0.072 ns
     - +0.082 ns
     - +0.078 ns
     - +0.058 ns
   * - pins over the slew limit
     - 3,502
     - 554
     - 525
     - 1,194
   * - pins over their capacitance limit
     - 114
     - 14
     - 10
     - 21
   * - nets over the antenna ratio
     - 
     - 
     - 52
     - 42

Sign-off
--------

``make handoff-views NUM_CORES=14`` (the Liberty model changed, the LEF
did not), then ``signoff run signoff/pset.toml -j 10 --record`` beside
``make -k design-checks CHAINS_EXPECTED=1 NUM_CORES=4``, on r23's database
and GDS:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
           fail nets: 52 nets break an antenna rule: table_write_data[18] on met3 at u_lane0/place11020/A (ratio 954.98, at most 400.00), ...
   OPEN  electrical   7 of 19 items passed
           fail slew/func/ss_100C_1v60: 525 pins over; worst u_lane0/u_road_table/place10954/A 2.682 ns (at most 0.9)
           fail capacitance/func/ss_100C_1v60: 10 pins over; worst u_delay_line/u_sram_x0/u_macro/dout1[17] 116.1 fF (at most 27.56)
   OPEN  goals        3 of 4 items passed
           fail die_area_um2: 4.1119e+06 (at most 3.903e+06)
   SIGNOFF OPEN pset (not signed off): 27 passed; open: antenna, electrical, goals

Setup is met at +0.120 ns and hold at +0.076 ns, the worst of both modes
and all corners (estimates, since the SRAMs' views are typical only), and
slack (48 of 48 items), clocks (16 of 16), DRC, LVS, routing, IR drop,
power (135.3 mW), the bench, coverage, mutants and gate-level simulation
pass. Against r22, the pins over the slew limit at ss fell from 1,196 to
525 and those over capacitance from 21 to 10, while the antenna nets rose
from 42 to 52: 45 of them end at SRAM pins, mostly on met4 (24 at the
lanes' tables, 21 at the delay SRAMs), and 7 at standard-cell inputs.

The design checks pass apart from the trunk: 86.0% of 32.6 mm on met4 and
met5 (r22 87.7%), every trunk net under the rule now (the ECO's gate nets
for clock-pin slew included), and 20 routed signal and leaf nets with wire
above met4 (r22 15). Of the 38.0 mm of wire under the trunk rule on both
clocks, pieces under 10 um on met1 to met3, the pin access at the trunk
cells, make 2.7 mm, over the 5% that the limit allows by themselves, and
longer pieces 3.1 mm; the longest is a 259 um met2 leg along the west edge
(``clk_core_node_0_2_2_4_clock``, whose copy sits in the 30 um band beside
the tables). The clock insertion delay is 3.469 ns at ss with max RC
(r22 3.455 ns), and scan, reset, the timing exceptions and the mutant
proofs pass. The pending rows for antenna, electrical and the trunk were
rewritten with these figures after the run.

Not done: the 525 slew pins lie on nets that the global router sent round
the crowded channels between the tables and at the delay SRAMs' faces,
where the drivers are already at their largest size; they need room in
those channels (a floorplan change) or buffers along the routed detours.
