Runs
====

``signoff.csv`` holds the figures of the last whole sign-off run and is written
by ``signoff run signoff/pset.toml --record`` (r23). Later whole runs compare
their figures with it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - r01 trial synthesis
     - a0fc132
     - synthesis, ``CLUSTERS_KEPT`` 4, 5, 6
     - not timed
     -
     -
     -
     -
     - 294,210 / 354,447 / 421,158
   * - r02 trial placement
     - 5ce15e5
     - detailed placement
     - +0.614 (ss, func, ideal clocks)
     - 0
     - -0.321 (before the tree)
     - not routed
     - not run
     - 456,961 placed
   * - r03 first full pass
     - e4bf16f
     - clock trees, global route with overflow
     - -0.159 after the tree (ss, placement parasitics); -3.438 at global route
     - -0.274 after the tree
     - -0.015 (ff, one corner)
     - 154,854 tracks
     - not run
     - 513,396 at the tree
   * - r04 routability trials
     - e4bf16f netlist, scratch flow copies
     - global route without trees
     - -0.306 to +0.304 after placement (ss, ideal clocks); -7.887 without timing-driven placement
     - 
     - 
     - 154,854 down to 63,736 tracks
     - not run
     - 
   * - r05 first routed pass
     - 0ff0116 flow, 818909b RTL
     - global route with overflow, one round of antenna repair; detailed routing started, not finished
     - -0.589 after placement; -3.788 after the tree; -7.022 at global route
     - -2.873 after placement; -117.2 after the tree; -415.8 at global route
     - +0.099 after the tree; -0.393 at global route
     - 132,487 tracks
     - 315,367 at 30% of the first detailed-route iteration (stopped)
     - 536,367 at the tree, taps included
   * - r06 routed pass and whole sign-off run
     - 1494346 flow, 818909b RTL
     - GDS from a dirty route (two detailed-route iterations), whole sign-off run in both modes
     - +0.063 after placement; -1.793 after the tree; -5.235 after routing (global-route parasitics); -9.428 at sign-off (ss, func)
     - 0 after placement; -46.5 after the tree; -637.2 after routing
     - +0.072 after the tree; -0.076 at sign-off (tt)
     - 142,457 tracks
     - 2,485,550 router markers; 28 DRC rules broken
     - 523,000 at sign-off
   * - r07 floorplan trials
     - 818909b RTL, flow of b68aee7 with one setting changed at a time
     - global route after global placement, 22 trials at 36 to 45%
     - -11.664 to +0.216 at global route (router's estimate)
     -
     -
     - 64,034 (r06 arrangement) to 36,266 (best) at 45%; 2,321 at 38% (h)
     - not run
     -
   * - r08 routed pass and whole sign-off run
     - 7b5f64e flow, 818909b RTL
     - GDS from a dirty route (four detailed-route iterations), whole sign-off run in both modes
     - +1.212 after placement; +0.476 after the trees; -2.107 at global route; -4.499 at sign-off (ss, func)
     - 0 after placement and the trees; -66.9 at global route
     - +0.108 after the trees; -0.270 at sign-off (ss)
     - 8,719 tracks after the trees
     - 47,243 router markers; 10,999 DRC markers, 20 rules
     - 499,136 at sign-off
   * - r09 trials after the trees
     - 818909b RTL, flow of e114013 with one change at a time
     - global route after scan, repair and the trees, nine trials
     - -2.396 to -0.157 at global route (router's estimate)
     -
     -
     - 29,943 (padding) to 4,453 (density 0.72)
     - not run
     -
   * - r09 routed pass and whole sign-off run
     - e114013 flow, 818909b RTL
     - GDS from a dirty route (eight detailed-route iterations), whole sign-off run in both modes
     - +0.812 after placement; +0.526 after the trees; -0.919 at global route; -0.816 at sign-off (ss, func)
     - 0 after placement and the trees; -23.1 at global route; -20.96 at sign-off
     - +0.106 after the trees; +0.010 at sign-off (ff)
     - 4,494 tracks after the trees
     - 27,847 router markers; 6,842 DRC markers, 17 rules
     - 481,108 at sign-off
   * - r10 trials on r09's trees
     - 818909b RTL, flow of e114013 with one routing change at a time
     - two detailed-route iterations from r09's tree database, two trials
     - -1.401 and -0.919 at global route (router's estimate)
     -
     -
     - 13,966 (met1 and met2 capacity cut) and 4,494
     - 67,702 and 76,011 router markers after the second iteration
     -
   * - r10 routed pass and whole sign-off run
     - bddb631 flow, 818909b RTL
     - GDS from a dirty route (ten detailed-route iterations), whole sign-off run in both modes
     - +0.812 after placement; +0.526 after the trees; -1.401 at global route; -2.533 at sign-off (ss, func)
     - 0 after placement and the trees; -84.0 at global route; -86.53 at sign-off
     - +0.106 after the trees; -0.117 at sign-off (ff)
     - 13,966 tracks after the trees
     - 18,400 router markers; 5,556 DRC markers, 12 rules
     - 481,110 at sign-off
   * - r11 outline trials
     - 818909b RTL, flow of a4232ec with one or two settings changed at a time
     - global route after placement and after the trees, 17 trials; two or three detailed-route iterations on four of them
     - -2.029 (38%) to -0.428 (30%) at global route after the trees (router's estimate)
     - -1.7 at global route after the trees (30%, density 0.68)
     - -0.045 to +0.089 at global route after the trees (30%, 33%, 27%)
     - 37,130 at 45% after placement; 15,207 (38%) to 1,893 (27%) after the trees
     - 23,885 router markers after the second iteration and 414 after the fourteenth (30%, density 0.55)
     - not reported
   * - r12 first routed pass at 30%
     - 6fc3a88 flow, 818909b RTL
     - GDS from a dirty route capped at eight detailed-route iterations, whole sign-off run in both modes; the uncapped route stopped after fourteen iterations
     - +0.579 after the trees; -0.904 at global route; -0.393 at sign-off (ss, func)
     - 0 after the trees; -43.1 at global route; -3.253 at sign-off
     - +0.119 after the trees; +0.045 at sign-off (ff)
     - 2,375 tracks after the trees (202 by the congestion report)
     - 1,864 router markers; 1,128 DRC markers, 10 rules
     - 482,207 at sign-off
   * - r13 capped pass with the combs kept off the SRAMs
     - 952490a flow, 818909b RTL
     - GDS from a dirty route capped at eight detailed-route iterations, whole sign-off run in both modes
     - +0.579 after the trees; -0.904 at global route; -0.425 at sign-off (ss, func)
     - 0 after the trees; -43.1 at global route; -3.949 at sign-off
     - +0.119 after the trees; +0.066 at sign-off (ff)
     - 2,375 tracks after the trees (202 by the congestion report)
     - 782 router markers; 642 DRC markers, 8 rules
     - 482,207 at sign-off
   * - r14 uncapped route with detours around the SRAMs
     - b11f84d flow, 818909b RTL
     - detailed route stopped in its eleventh iteration, no database (``r14_route_trial.rst``)
     - +0.695 after the trees; -0.701 at global route
     - 0 after the trees; -31.7 at global route
     - +0.109 after the trees; -0.024 at global route
     - 213 tracks by the congestion report after the trees
     - 729 router markers after the tenth iteration, 777 of 895 after the ninth at the read channel's mouth
     - not reported
   * - r15 uncapped route with the read channel's mouth kept clear
     - 9a293bd flow, 818909b RTL
     - detailed route in its sixty-first iteration at the recording commit, no database (``r15_route.rst``)
     - +1.146 after the trees; -0.226 at global route
     - 0 after the trees; -2.2 at global route
     - +0.112 after the trees; -0.047 at global route
     - 266 tracks by the congestion report after the trees
     - 338 router markers after the ninth iteration, 7 after the 24th, 5 after the 60th (two trunk nets on met5 against the straps)
     - not reported
   * - r16 first clean route
     - 0293838 flow (ECO passed through), 818909b RTL
     - GDS from a clean route, whole sign-off run in both modes, design checks (``r16_route.rst``)
     - +1.146 after the trees; -0.369 at global route; -0.436 at sign-off (ss, func)
     - 0 after the trees; -4.1 at global route; -1.469 at sign-off
     - +0.112 after the trees; -0.057 at global route; +0.088 at sign-off (ff)
     - 258 tracks by the congestion report after the trees
     - 0 router markers after the 34th iteration; DRC and LVS clean
     - 502,185 at sign-off
   * - r17 routed ECO trials
     - 9771077 flow to routing, 818909b RTL; the ECO of 21e6f27 less its saving of the repaired route
     - route as r16's; routed ECO runs, none ended, no sign-off run; antenna round trials (``r17_eco.rst``)
     - -0.433 before the ECO (ss, func, extracted)
     - -1.454 before the ECO
     - +0.062 before the ECO
     - as r16
     - route clean as r16; the ECO repair's detailed route 818 markers after nine iterations with only the changed cells free; with the neighbours free as well, 0 after 17, then 167 antenna nets, 1,588 diodes from a three-iteration antenna repair and 30,624 markers after that round's first iteration; stopped
     - as r16
   * - r18 routed ECO in two stages
     - ff9d4cf (first run), 83e7239 (second repair), 5e33da8 (antenna stage, not run whole); r17's route, 818909b RTL
     - repair and its detailed route, twice; antenna round stopped (DRT-0206); no sign-off run (``r18_eco.rst``)
     - -0.433 before the ECO; -1.711 after the first repair's route (no parasitics source); second repair +0.110 on its own estimate, its route not ended
     - -1.454 before; -18.657 after the first repair's route
     - +0.062 before; +0.048 after the first repair's route; second repair +0.056 on its own estimate
     - as r16
     - the first repair's route 0 markers after 17 iterations (as r17's); the antenna round 10,552, 2,207, 1,762 and 793 markers, then DRT-0206 on ten trunk nets and the fabric clock's port-buffer net; the second repair's route 199 markers after twelve iterations, not ended; the changed antenna stage, route capped at six iterations, 534 markers and no DRT-0206, then 36 antenna nets
     - as r16
   * - r19 routed ECO, capped routes and kept guides
     - 5928e00, e5c2ed7, 015fe2a (repairs), 91aa364 (antenna stage); r17's route, 818909b RTL
     - three repairs with capped routes; the antenna stage, its last route stopped after iteration 6 by the router's kept setting; no sign-off run (``r19_eco.rst``)
     - -0.433 before the ECO; after the repairs' routes -1.501, -0.983 and +0.032; +0.053 after the antenna stage (OpenROAD's extraction, 1,558 markers left)
     - -1.454 before; -42.668, -1.608 and 0 after the repairs; 0 after the antenna stage
     - +0.062 before; +0.062 after the third repair; +0.094 after the antenna stage
     - as r16
     - repairs' routes 406, 367 and 168 markers after iteration 6; antenna rounds 160, 46 and 31 nets (1,022, 516 and 332 diodes), 24 left; their routes 486, 1,042 and 1,558 markers
     - as r16
   * - r20 framing mends, 4 x 4 clock regions
     - b061fea RTL, 8562671 flow (ECO off)
     - every stage to GDS and the hand-off views; no sign-off run (``r21_route.rst``)
     - +0.930 after the trees; -0.237 at global route; -0.254 on the max-RC SPEF (OpenSTA, ss, func)
     - 0 after the trees; -0.898 on the max-RC SPEF
     - +0.107 after the trees
     - 245 tracks by the congestion report after the trees
     - 0 router markers after twelve iterations; latest clk_core sink 3.857 ns (max RC)
     - 
   * - r21 compact taps and the stem end
     - b061fea RTL, a275080 flow (ECO off)
     - GDS from a clean route, hand-off views, whole sign-off run in both modes, design checks (``r21_route.rst``)
     - +0.905 after the trees; -0.237 at global route; -1.902 at sign-off (ss, func)
     - 0 after the trees; -80.39 at sign-off
     - +0.114 after the trees; +0.076 at sign-off (ff)
     - 242 tracks by the congestion report after the trees
     - 0 router markers after twelve iterations; DRC and LVS clean; latest clk_core sink 3.457 ns (max RC)
     - 501,782 at sign-off
   * - r22 routed ECO on r21's route
     - b061fea RTL, a275080 flow to routing; 9ef5075, 2e91d38 and c1e2236 ECO
     - the routed ECO to a clean route with one antenna round, GDS, hand-off views, whole sign-off run, design checks (``r22_eco.rst``)
     - -1.902 before; -0.164 after the repair's route; +0.050 after the antenna stage; +0.048 at sign-off (worst of both modes)
     - -80.248 before; -0.186 after the repair's route; 0 after the antenna stage; 0 at sign-off
     - +0.051 at sign-off
     - as r21
     - repair's route 310 markers after iteration 6 (DRT-1231 once, net unrouted, stage run again); three antenna rounds 307, 872 and 1,005 markers (stopped); one round 0 markers after 48 iterations, 42 antenna nets; DRC and LVS clean; latest clk_core sink 3.455 ns (max RC)
     - 508,055 at sign-off
   * - r23a straight guides in the routing stage
     - b061fea RTL, dce010e flow
     - tie cells, trees, global route with 315 detoured nets drawn straight (289 again after antenna repair); detailed route stopped in its fifth iteration (``r23_eco.rst``)
     - +1.052 after placement; -0.423 at global route
     -
     - +0.117 at global route
     - 262 tracks by the congestion report after the trees
     - 143,934, 70,469, 52,081 and 30,632 router markers after the first four iterations (stopped)
     -
   * - r23 tie cells and drivers sized on the extracted wires
     - b061fea RTL, 6274fab flow (route stage stamp renewed, see ``r23_eco.rst``)
     - every stage from placement to GDS with the routed ECO, hand-off views, whole sign-off run, design checks (``r23_eco.rst``)
     - -0.243 before the ECO; +0.140 after the repair's route; +0.121 after the antenna stage; +0.120 at sign-off (worst of both modes)
     - -0.889 before the ECO; 0 at sign-off
     - +0.076 at sign-off
     - 262 tracks by the congestion report after the trees
     - route 0 markers after sixteen iterations; repair's route 159 after iteration 6 (DRT-1231 once); antenna round 0 after fourteen, 52 antenna nets; DRC and LVS clean; latest clk_core sink 3.469 ns (max RC)
     - 509,336 at sign-off
