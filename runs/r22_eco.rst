r22: the routed ECO on r21's route
==================================

r22 runs the routed ECO (``PSET_ECO=on``) on r21's clean route. The build
folder was kept, so ``make`` found every stage up to routing unchanged and
the ECO's input is r21's routed database. Figures are the stages' own, on
OpenROAD's extraction with the kit's maximum-RC rules at ss in func,
unless a line says otherwise. On r21's route that extraction gave the same
setup slack as sign-off (-1.902 ns).

Repair
------

The repair buffered one clock net for clock-pin slew
(``u_lane0/u_select/cand_clk_619``, whose eight sinks were r21's eight
pins over 150 ps at tt). ``repair_design`` found 589 slew, 5 fanout and 35
capacitance violations, resized 431 cells and inserted 74 buffers in 523
nets. ``repair_timing`` found no setup or hold violation on its estimate.
1,851 cells were new, resized or moved, and 2,001 nets lost their wires.
Of those, 238 took back their guides from the routing stage alone and 608
beside the incremental route's, 1,230 had the same guides as before, and
75 new nets took their parent net's guides. The repair took 152 s.

DRT-1231 in the incremental route
---------------------------------

The repair's detailed route stopped 70 s into its first iteration, twice
in the same way (``make repair PSET_ECO=on`` at 550181b, on 11 threads):

.. code-block:: text

   [ERROR DRT-1231] Pin u_lane1/u_score/weighted_y\[29\]$_DFF_PN0_/RESET_B does not have access point

The flop had not been touched, and its reset net (``net9400``) kept its
wires. The router raises this error when the kept wires of a net touch a
pin inside a worker's box that holds none of the pin's access points. The
pin spans x = 1252.125 to 1255.855 um, so it reaches 55 nm past
x = 1255.80 um, an edge of the first iteration's boxes (seven gcells of
6.9 um), and both of its access points (1252.27 and 1255.71 um) lie west of
that edge. A full route never meets this, since its first iteration starts
with no wires. ``pin_access`` alone on the repaired database gave every
connected pin an access point.

Fix (9ef5075): the repair writes its placement and guides
(``5_3_unrouted.odb``), and the route is a stage of its own
(``scripts/eco_route.tcl``). A routing stage that stops with DRT-1231 runs
again, up to six times, with the net of each pin named so far unrouted
first. In r22 the second attempt unrouted ``net9400`` and went on.

Its route, capped at iteration 6, counted 17,238, 3,113, 2,379, 883, 568,
461 and 310 markers in 874 s on 14 threads. After it:

.. list-table::
   :header-rows: 1

   * - figure
     - r21 (before the ECO)
     - after the repair's route (310 markers left)
   * - setup WNS at ss in func
     - -1.902 ns
     - -0.164 ns
   * - setup TNS
     - -80.248 ns
     - -0.186 ns
   * - hold WNS at ff
     - +0.078 ns
     - +0.079 ns
   * - pins over the slew limit
     - 3,349
     - 1,228
   * - pins over their capacitance limit
     - 118
     - 25

The detoured net of r21 (``place10570``) is gone. The two endpoints still
failing are in lane 0's window, from ``u_lane0/road_word[10]`` to
``centre_x[18]`` and ``[21]``. Their path spends 2.175 ns reaching and
passing ``place10594`` (buf_4) behind ``place10595``, a ``clkbuf_16``
that drives 0.529 pF over 13 loads, which the repair put on the road
word's fanout.

Antenna rounds
--------------

With three rounds (9ef5075), the check found 182, 41 and 33 nets over the
ratio, and the repairs placed 1,064, 534 and 381 diodes. The first two
routes stopped after iteration 6 with 307 and 872 markers. The third,
uncapped, counted 5,434 after its first iteration and then fell slowly to
986, and still had 1,005 after 18 iterations, when the run was stopped by
hand. Most markers were shorts in the south band under the lower-left
delay SRAM (``u_delay_line/u_sram_x0``), between about x = 1,100 and
1,200 um, and the net with the most was ``u_delay_line/_323_``. That net
is one tie-high cell's output to the four SRAM wrappers' inverters, about
1.5 mm across the delay line, with twelve antenna diodes. The flow has no
``repair_tie_fanout`` step, which would give each load a tie cell of its
own. r19 showed the same rise from round to round (486, 1,042 and 1,558
markers after six iterations).

Fix (2e91d38): one antenna round by default (``PSET_ANTENNA_ROUNDS``), its
route run to its end.

One round (2e91d38, ``make eco PSET_ECO=on NUM_CORES=14``) repeated the
first round's repair (1,064 diodes for 182 nets) and ran its route to the
end: 9,087 markers after the first iteration, 307 after the seventh, 96
after the twelfth, and none after 48 iterations (0 to 47), in 1,895 s.
The check then found 42 nets over the ratio. On the stage's extraction at
the end:

.. list-table::
   :header-rows: 1

   * - figure
     - r21
     - r22 (routed ECO, one antenna round)
   * - setup WNS at ss in func
     - -1.902 ns
     - +0.050 ns
   * - hold WNS at ff
     - +0.078 ns
     - +0.058 ns
   * - pins over the slew limit
     - 3,349
     - 1,194
   * - pins over their capacitance limit
     - 118
     - 21
   * - nets over the antenna ratio
     - 189
     - 42
   * - detailed-route markers
     - 0
     - 0

A later ``make gds handoff-views`` without ``PSET_ECO=on`` found the
ECO's stamps changed, passed r21's route on unchanged and overwrote the
ECO's databases. The ECO is now on by default, and r22's databases were
made again by ``make eco NUM_CORES=14`` at the commit that switched it on.

Sign-off
--------

``make gds handoff-views NUM_CORES=14``, then ``signoff run
signoff/pset.toml -j 14 --record`` and ``make -k design-checks
CHAINS_EXPECTED=1`` on r22's database and GDS. The run ended in SIGNOFF
FAIL only because two pending rows had nothing left to cover:

.. code-block:: text

   FAIL  slack        48 of 49 items passed
           fail pending/*: nothing fails under the pending row pset:slack: remove the row
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row pset:clocks: remove the row
   SIGNOFF FAIL pset (not signed off): 25 passed; failed: slack, clocks; open: antenna, electrical, goals

Both rows are removed. Setup is met at +0.048 ns and hold at +0.051 ns,
the worst of both modes and all corners (estimates, since the SRAMs' views
are typical only), and the clock-pin slew at tt and the port-register skew
pass. DRC, LVS, IR drop (135.3 mW), the bench (eighteen scenarios),
coverage, mutants and gate-level simulation pass. Open:

* antenna: 42 nets, most on met4 into SRAM data and address pins of the
  lanes' tables (worst ratio 12,112.9 against 5,581.9 at
  ``u_lane1/u_position_table`` ``din0[9]``);
* electrical: 1,196 pins over the slew limit and 21 over capacitance at
  ss, the worst an SRAM data input (2.267 ns) and SRAM read outputs
  driving 143.6 fF against 27.56 fF;
* goals: the die area, as in r21.

The design checks pass apart from the trunk: 87.7% of 33.0 mm on met4 and
met5 (r21 89.5%), the ECO's clock-pin-slew buffer net
(``clk_pin_slew_net_013222``) without the trunk rule, and 15 nets with
wire above met4. The clock insertion delay is 3.455 ns at ss with max RC.
With the two rows removed, ``signoff run signoff/pset.toml -j 14 --only
slack,clocks`` passed slack (48 of 48 items) and clocks (16 of 16). The
whole run was not repeated.

Not done: a second repair round on r22's electrical misses, and a
``repair_tie_fanout`` step for the delay line's shared tie net.
