r06: routed pass and the whole sign-off run
===========================================

The frozen RTL of commit 818909b was synthesized and taken through the flow
of commit 1494346 to a GDS: floorplan, timing- and routability-driven
placement, scan stitching, repair, the trees, global routing with overflow
and detailed routing capped at ``PSET_ROUTE_ITERATIONS=1``
(``PSET_ROUTE_OVERFLOW=allow``), which is a dirty database by design.
Eight threads up to the trees, ten for routing. ``signoff run`` then ran
whole, in both modes at all three corners, on that database and GDS.

Commit 1494346 made two changes after r05. The placement blockage between
the delay-SRAM columns also covered their read channel, where the rows run
across the gap and carry taps, so detailed placement stopped on 13 taps
outside rows (DPL-0033). It is now one blockage beside each row of SRAMs.
A route that goes on with overflow now skips antenna repair, because the
incremental global route after one round of it did not end within an hour
in r05, and lists the antennas instead.

Placement and trees
-------------------

.. code-block:: text

   die 1941.66 x 2010.08 um, notch 1000.04 x 1009.12 um at (941.62, 1000.96), L area 2893732 um2
   core L 2850535 um2, macros with halos 2062358 um2, left 788177 um2, utilization 45.0%
   global placement took 499 s
   worst slack max 0.063   tns max 0.000   worst slack min -0.330        (after repair, ideal clocks)
   [INFO RSZ-0032] Inserted 1404 hold buffers.
   worst slack max -1.793  tns max -46.499  worst slack min 0.072       (after the trees and legalization)

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
     - limit
   * - ``clk_core`` arrival at ss, latest register
     - 5.095 ns
     - 5.172 ns
     - 3.5 ns
   * - setup skew at ss (``clk_core``)
     - 2.782 ns
     - 2.976 ns
     -
   * - clock pins over 150 ps at tt
     - 244 of 5,096, worst 0.446 ns
     - 235 of 5,096, worst 0.488 ns
     - none
   * - hold buffers
     - 1,505
     - 1,404
     -
   * - setup after the trees (ss, placement parasitics)
     - -3.788 ns
     - -1.793 ns
     - 0
   * - hold after the trees (both corners loaded)
     - +0.099 ns
     - +0.072 ns
     - 0

The trees are those of r05 and miss the same limits. The clock arrival
figures come from ``make clock-report`` on ``cts.odb``.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            232912        221577           95.13%            15 /  2 / 48623
   met2            235665        257359          109.21%             2 / 10 / 63881
   met3            191156        132448           69.29%            10 /  1 / 15786
   met4            167592        109351           65.25%             2 /  8 / 12879
   met5            124731         11661            9.35%             8 /  1 / 1288
   Total           952056        732396           76.93%            37 / 22 / 142457
   [INFO GRT-0018] Total wirelength: 6677647 um
   global route took 470 s
   worst slack max -5.231   worst slack min -0.065
   221 trunk nets under the clock_trunk rule

Detailed route
--------------

The router ran its first iteration and one repair iteration
(``-droute_end_iter 1``), one hour each on ten threads, and the repair
iteration left more violations than the first.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2123071.      (iteration 0)
   [INFO DRT-0199]   Number of violations = 2485550.      (iteration 1)
   Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4   via4   met5
   Cut Spacing        220      0    283      0   3749      0   8068      0   8226      0
   Metal Spacing        0  31291      0  37315      0  43195      0  16651      0 105475
   Short                0 225477   1884 422734  72557 766137  78339 202629  89797 371203
   Total wire length = 5335689 um.
   Total wire length on LAYER met5 = 622705 um.
   detailed route took 7670 s
   [INFO ANT-0002] Found 1907 net violations.
   [INFO ANT-0001] Found 2155 pin violations.
   worst slack max -5.235   tns max -637.234   worst slack min -0.068   (global-route parasitics)

Nearly all markers are shorts, from the overflow that the global route
handed on. The router also put 623 mm of signal wire on met5. The stage
gives it met1 to met5 as the signal range, because the trunks' guides use
met5 and the router rejects guides outside that range (DRT-0155), and with
no room on met1 to met4 the router took met5 for signals as well. A clean
global route keeps the router on its guides, but the next routed pass must
hold signals to met4 in a way that does not depend on that.

.. image:: r06_routed.png

The routed layout (``make routed-picture``): the notch is crossed by strip
nets that the router could not keep out of its obstructions, and the SRAMs
are covered by wires that their obstructions forbid.

Whole sign-off run
------------------

``signoff run signoff/pset.toml -j 12 --record`` on ``6_final.odb`` and
``6_final.gds``, both modes at the three corners, took 28 minutes. With the
misses then listed in ``signoff/pending``, a second whole run without
``--record`` gave the same figures and the verdict OPEN:

.. code-block:: text

   SIGNOFF FAIL pset (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN pset (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults
   figures: drc_violations=190224 router_violations=51276 wire_length_met5_um=622705.87 power_mw=136.07

.. list-table::
   :header-rows: 1

   * - class
     - worst figure
     - diagnosis
   * - setup
     - -9.428 ns at ss in func, ``u_lane0/u_select/finalist[25]`` to
       ``cand_word[11]``, 879 of 10,650 endpoints, and -2.437 ns in shift on a
       crossing path into ``u_cdc.fabric_read_data``
     - the worst path ends in lane 0's selection logic, whose worst net
       has 5.0 ns of slew, and the trees add 2.98 ns of setup skew
   * - hold
     - -0.076 ns at tt and -0.046 ns at ff (10 endpoints), into scan inputs
       of ``u_lane0/u_select/paired``
     - hold was +0.072 ns after the trees and -0.065 ns at global route,
       and no repair runs after routing
   * - recovery
     - -0.560 ns at ss, ``u_reset_sync.stage2`` to lane 0's registers
     - not read further
   * - slew and capacitance
     - 4,216 pins over 0.9 ns at ss (worst 5.04 ns), 202 over their
       capacitance limit, among them an SRAM ``dout0`` pin at 58 fF against 27.6 fF
     - nets lengthened by the detours after the last repair
   * - clock
     - clock-pin slew 725 ps at tt (500 of 5,033 pins over 150 ps), port
       skew 1.20 ns at ss against 0.5 ns, insertion 6.02 ns at ss
       (``make check-clock``) against 3.5 ns
     - the trees miss their targets already before routing, and the dirty
       route slows them further
   * - antenna
     - 1,907 nets, worst ratio 1,135 against 400 on met3
     - the dirty route skips antenna repair
   * - routing
     - 26 of 30 rule items fail (cut shorts, spacing) and opens and shorts
       remain
     - the global route's overflow
   * - DRC
     - 28 rules, worst m2.2 spacing with 52,170 markers
     - the same shorts and spacing errors in the GDS
   * - LVS
     - 1,072 shorts, 128,956 wires touching the SRAMs' inner metal
     - the router crossed the SRAMs where their obstructions forbid it
   * - IR drop
     - 0.07% (1.3 mV) at 136.1 mW, an estimate, since the SRAM views are
       typical only
     - the run feeds each rail over all 73 or 74 of its met5 pin shapes,
       which shows little, and the bump or pad positions of the ASIC are needed
       as sources

The function checks (design, bench, coverage, mutants, gatesim), the logic
checks (size, structure, equivalence, RTL comparison, crossings), placement,
macros, grid, parasitics, corners, the constraint checks, power, IR drop and
the goals pass. ``runs/signoff.csv`` holds the run's figures. Every failing
check has a row in ``signoff/pending``, as do the project's own misses
(clock insertion and the trunk's layers).

The project's own checks on the routed database (``make design-checks``):
the scan-shift simulation passes through all 16 chains (5,033 flops, chain
15 of 141 fabric flops), the reset check passes, the insertion-delay check
fails at 6.018 ns, and the trunk check fails with 57.2% of 120,705 um of
trunk wire on met4 and met5 against 95% and 2,003 signal nets above met4.
Each check also failed as expected on its deliberately broken copy.

Routability at other outlines and netlists
------------------------------------------

To find out how far the 45% outline is from a routable one, the floorplan
and global placement were run again in scratch sessions beside the pass,
each followed by the global-route step of ``route.tcl`` (adjustments 0.15,
0.05, 0, 0 and the notch at zero capacity, overflow allowed). Trials t1
to t6 place without timing or routability driving (t8 and t9 with one of
them) (``global_placement -density
0.60``), have no clock trees, and use two or three threads. Their scripts
were copies of the flow with one setting changed, and are not kept. The
first row and t6 ran on the floorplan from before commit 1494346, whose
gap blockage differs only across the delay SRAMs' read channel.

.. list-table::
   :header-rows: 1

   * - trial
     - change against the committed flow
     - logic left (um2)
     - overflow
     - met1 / met2 usage
   * - pass, before the trees
     - none (timing- and routability-driven placement)
     - 788,177
     - 76,299
     - 81% / 93%
   * - t1
     - plain placement
     - 788,177
     - 68,403
     - 83% / 83%
   * - t2
     - plain placement, outline at 38% utilization
     - 932,560
     - 6,597
     - 55% / 58%
   * - t3
     - plain placement, outline at 32% utilization
     - 1,108,209
     - 4,618
     - 44% / 46%
   * - t4
     - plain placement, ORFS's speed script with its adder map (28,795 cells)
     - 679,661
     - 43,612
     - 79% / 72%
   * - t5
     - plain placement, ORFS's area script with its adder map (35,652 cells)
     - 684,259
     - 45,903
     - 77% / 70%
   * - t7
     - the whole committed flow at a 38% outline, on eight threads,
       measured after global placement, after scan and repair, and after
       the trees
     - 932,560
     - 39,566, then 51,525, then 62,892
     - 72% / 74%, then 79% / 84% after the trees
   * - t8
     - routability-driven placement alone, outline at 38% utilization
     - 932,560
     - 46,717
     - 76% / 73%
   * - t9
     - timing-driven placement alone, outline at 38% utilization
     - 932,560
     - 10,842
     - 57% / 59%
   * - t6
     - each lane's cells started in its own half of the west column, the
       rest in the arm, then placement from there
     - 788,177
     - 16,255 against 18,638 for the pass, summed over the router's
       list of overflowing gcells (the total was not printed)
     - not read

Trials t1 to t6, t8 and t9 have no trees. Overflow falls by a factor of ten
between 45% and 38% with plain placement, and the rest at 38% sits at the
notch corner's strip pins and at a few SRAM faces. The whole flow at 38%
(t7) takes it back to 62,892 after the trees. Its timing- and routability-
driven placement gives 39,566 where plain placement gave 6,597, and the
routability mode is the cause, since it gives 46,717 on its own (t8) and
the timing mode 10,842 (t9). Scan stitching and repair add 12,000, and the
trees with their 1,726 hold buffers another 11,000. Setup after the trees
was +0.163 ns and hold +0.107 ns there. At 45% plain placement already
overflows by 68,403, and the arm is covered in overflow, from the finder
and mask outputs that run from the inner corner to the write faces of the
lower delay SRAMs on the south band, while the lanes' own nets cross their
tables. The netlist from ORFS's speed script has half the cells and removes
a third of the overflow, but its setup after placement and repair, in a
copy of the whole flow up to that stage, was -5.0 ns (TNS -2,708 ns), so it
is no way out either. The global placer's region support failed on this
floorplan: with an inclusive region per lane it counted the SRAMs into each
region's fixed area, reported a negative utilization and diverged
(GPL-0305).

What follows
------------

The pass reached a GDS and a whole sign-off run, and most misses come back
to routing at the 45% outline. The trials above put the limit in numbers.
The committed arrangement overflows by 68,000 to 76,000 tracks before the
trees, settings and seeded placement take off a tenth, and a lighter
netlist a third at the cost of 5 ns of setup. More room for the logic cut
the overflow of plain placement tenfold, but the flow's own placement
modes, scan, repair and trees brought most of it back at 38%. The
requirement fixes the starting utilization at 45%, so closure needs the
flow's stages to add far less congestion, and beyond that one of these:

* an arrangement with less routing across the macros at the same area,
  above all the lower delay SRAMs' write faces, which now face the south
  band, 900 um from the finders and the mask that write them.
* less routing demand from the lanes' scoring and selection logic, which
  is an RTL change after freeze and needs this record as its reason.
* a decision on the 45% target by the owner of the requirements, with the
  figures of t1 to t3 and t7.

Faults of the flow itself come first in any of them. Global placement must
drop the routability mode, which multiplied the overflow at 38% by four to
seven, and at 45% the flow's two modes together gave 76,299 against 68,403
for plain placement (r04's trials, which adopted the mode, ran on other
settings). The trees must reach 3.5 ns and 150 ps with a skew that does not
call for 1,400 hold buffers, the detailed router must be kept off met5 for
signals, and a route that closes must repair antennas and timing after
detailed routing.