r16: the first clean route
==========================

r16 takes the frozen RTL (818909b) through the flow of 0293838: the tree
stage of a0ac341, whose port-register balancing counts the SRAMs' paths
and takes the mean over all registers, and a routing stage whose trunk nets
without a comb keep met5 only on strap-gap rows, with the die's south and
north edges bounding the first and last gaps. Floorplan to routing ran in
one ``make route NUM_CORES=14``; 30% outline.

Trees
-----

The tree stage gave the figures that a0ac341's stage gave on r15's
placement, as the flow repeats at a fixed input: setup +1.146 ns and hold
+0.112 ns after its repair (slow corner, placement parasitics), 411 hold
buffers, 48 leaf drivers delayed for early port registers (the earliest
0.513 ns before the mean of 3.294 ns at the stage's own measure, before
the delays), latest ``clk_core`` sink 3.517 ns.

Why r15 did not end
-------------------

r15's route kept 5 met5 markers for forty iterations. The routing stage
gives each trunk net's met5 guide a band in the keep-out, in the strap gap
nearest to it. The 13 trunk nets with no comb track clear of the SRAMs kept
the global route's guides, and four of those guides ran along the south
edge below the first full strap (``clk_core_node_4_0_5_2_clock`` and
``clk_fabric_port_buffer_clock`` on r15's global route), where the stage
found no gap and opened no band. A trace on r15's global-route database
named them; the band search skips the gap between the die's edge and the
first strap.

0293838 changes two things:

* the die's south and north edges bound a gap like a strap, for the
  trunks only, so the strip below the first strap is a gap of its own;
* the trunk nets without a comb keep the global route's met5 only on a
  gap's middle row that no comb holds; the rest is dropped and joined again
  over such rows and met4 (``redraw_net``), and where the combs hold every
  such row near a pin (in the channels between two tables) a join may
  share a held row at a cost of 16 free gcells for each gcell.

On r15's global route this left no met5 guide without a gap (4 before) and
63 shared gcells.

Route
-----

The global route took 209 s and left 258 tracks of overflow by its
congestion report (r15: 266), with setup at -0.369 ns on its estimate. The
detours redrew 116 nets after it and 85 after antenna repair (241 s, 7,852
diodes and 419 jumpers over five rounds, with 40 violations left on the
global route's estimate). 130 nets are trunk nets (r15: 86; the 48
delay buffers add a net each); 117 were drawn as combs, and the 13 others
were redrawn onto strap-gap rows, 705 guide cells dropped and 1,169 added,
with 65 met5 gcells on rows that another trunk holds. The keep-out opened
134 bands and found no guide without a strap gap.

.. list-table:: router markers after each iteration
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
   * - r15
     - 59,859
     - 27,963
     - 25,548
     - 6,535
     - 1,832
     - 855
     - 532
     - 417
     - 338
   * - r16
     - 51,608
     - 27,074
     - 24,541
     - 6,903
     - 1,664
     - 572
     - 370
     - 175
     - 136

After iteration 8 the count went 126, 48, 31, 31, 4 (iteration 13), 4 until
iteration 20, 3 until 27, 2, 2, 2, 4, 4, and 0 after iteration 33, where the
router stopped. The detailed route took 4,839 s and the whole stage 5,365 s.

The report after iteration 12 held 31 markers: 18 among lane 1's window
logic at x = 600, y = 400, and 11 on ``clk_core_tap_11_212_clock``, the
tap under the lower-left delay SRAM, whose met4 legs met the SRAM's edge
and its ``read_data0[5]`` pin. From iteration 16 to 24 three or four
markers stayed, all met5 spacing: the same tap's wire against a VDD strap
and the keep-out at (1,315, 34), pushed off its gap's middle track, whose
row lies just inside the SRAM's bottom edge; and two trunk ends
(``clk_core_node_0_0_8_8_4_4_8_8_clock`` at (1,626, 935),
``clk_core_node_2_4_4_6_clock`` at (731, 1,194)) that lay at the edge of
their guide's last gcell, flush with the keep-out beyond it. The router
cleared all of them by iteration 33.

After the route 154 nets (176 pins) are over the antenna ratio; the ECO
stage repairs those.

ECO
---

The ECO stage (``make eco``) ran for the first time on a clean route. Its
extraction read, before any change, setup -0.433 ns at the slow corner in
func (TNS -1.454 ns), hold +0.062 ns, 3,685 pins over their slew limit and
119 over their capacitance limit. ``repair_design`` resized 475 cells and
inserted 53 buffers, ``repair_timing`` resized 5 cells for setup and
inserted one hold buffer; the resizer warned that it had no estimated
parasitics and used wire-load models (EST-0027).

Three tries, each stopped by a fault of its own:

1. Legalization left 334 overlaps and 13 cells out of their rows
   (DPL-0033): the resized cells had been locked with the rest. The stage
   now sets them free first; 534 cells then moved, and 1,054 nets lost
   their wires.
2. The detailed route stopped while reading the database, with DRT-1010
   (unsupported non-orthogonal wire) on 97 nets that the ECO had not
   touched. Each error joins the end of one path, a point with a zero
   extension, to the second point of the next path of the same net; the
   database holds two orthogonal paths there (for example
   ``u_delay_line/net12104`` at (1,651.63, 193.91)). All 97 nets, and
   1,607 others, hold a point with a zero extension.
3. With every net whose wire holds a point with an extension unrouted
   before the detailed route (1,421 more nets), the route read the
   database, but its first iteration ended with 546,079 markers, against
   51,608 for the whole route drawn from its guides. The run was stopped.

A detailed route of the unchanged routed database, with the same met5
keep-out and one iteration (4 threads, beside the sign-off run), read it
without DRT-1010 and counted 23 markers. A second one-iteration route
(8 threads, beside CI) after the stage's steps without the repair (fillers
removed, the incremental global route opened and closed, the detours, the
trunk rule taken off and put back, ``global_connect``) counted the same 23.
The fault therefore lies in the repair, the legalization or the
unrouting, and was not found in this run. Until it is, ``PSET_ECO`` (``off`` by default) passes the routed
database on unchanged; ``make eco PSET_ECO=on`` runs the stage. The setup, slew,
capacitance and antenna figures below are therefore the route's own.

GDS, views and sign-off
-----------------------

With the ECO passed on, ``make gds``, ``make handoff`` and ``make
handoff-views`` built the GDS and the views; the LEF abstract came out
unchanged and the slow-corner model was renewed. ``signoff run
signoff/pset.toml -j 12 --record`` took 25 minutes (with the one-iteration
detailed route above sharing the machine for its first part) and ended in
SIGNOFF FAIL: 22 passed; failed: routing, drc, lvs; open: antenna, slack,
clocks, electrical, goals. Routing, DRC and LVS failed only because their
pending rows were still listed: every item under them passed, and the rows
are removed.

.. list-table::
   :header-rows: 1

   * - check
     - r16
     - r13
   * - routing
     - 0 opens, 0 shorts, 0 rule violations, no net above met5
     - 762 markers
   * - DRC (236 KLayout rules)
     - clean
     - 642 markers in 8 rules
   * - LVS
     - clean; 198,139 instances, 68,153 nets and 498 ports compared
     - 25 shorts, 4,403 wires touching the SRAMs' inner met1
   * - antennas
     - 154 nets over the ratio, worst ``finder_words[3]`` on met3 (1,713 against 400)
     - 882 nets
   * - setup at ss
     - -0.436 ns in func (7 of 11,465 endpoints, 1.469 ns in all), lane 1's position table into its read-word register; -0.281 ns in shift on one endpoint, ``u_cdc.fabric_read_data[31]`` from ``u_cdc.core_address[12]``
     - -0.425 ns (34 endpoints); +0.131 ns in shift
   * - hold at ss, tt, ff
     - +0.506, +0.200, +0.088 ns
     - +0.433, +0.169, +0.066 ns
   * - slew and capacitance at ss
     - 3,685 and 119 pins over; worst the lower-left delay SRAM's ``addr0`` pins at 4.036 ns
     - 804 and 84
   * - clocks
     - port-register skew 0.396 ns at ss, 0 of 388 over; clock-pin slew 153.08 ps at tt, 7 of 5,033 pins over (limit 150)
     - port skew 0.578 ns, 3 over; clock-pin slew 134.8 ps
   * - IR drop
     - 0.072% (VDD), 0.071% (VSS) at 135.0 mW
     - 0.072% at 134.8 mW
   * - die area
     - 4.110 mm2 against 3.903
     - the same

The shift-mode setup miss is new: r13 passed shift by 0.131 ns. Its path
runs from the core-domain address register of the clock-domain crossing
to the fabric-domain read-data register, with both clocks at 40 ns in
shift mode; it was not traced further in this run.

Design checks
-------------

``make -k design-checks CHAINS_EXPECTED=1`` on the same database:

* scan: 16 chains, 15 on ``clk_core`` of 326 or 327 flops and one on
  ``clk_fabric`` of 141, all 5,033 scan flops shifted through; reset: no
  control output unknown after reset; the three mutant proofs hold; each
  check's broken copy fails as it should;
* ``make check-clock``: 3.415 ns at the latest ``clk_core`` sink at ss,
  within the 3.5 ns limit (r13: 3.585 ns);
* ``make check-trunk``: 88.0% of 36,490 um of trunk wire on met4 and met5
  (limit 95%; r13 82.3%), every trunk net under the double rule, and 14 of
  63,294 routed signal and leaf nets with wire above met4 (r13: 3);
* ``make check-exceptions``: every item of func passed; in shift the two
  reset items failed on three antenna diodes (``ANTENNA_3909``,
  ``ANTENNA_3910``, ``ANTENNA_6160``) on the core reset net, which the
  reset bound reaches in shift mode, where the reset goes to every
  ``clk_core`` register. A diode has no timing check, so the check now
  counts such pins as antenna diodes on the reset net, like the diodes it
  already counted behind the case analysis. ``make check-exceptions
  check-exceptions-broken`` run again on the same database: every item
  passes in both modes (shift's reset items: 4,730 ``clk_core`` register
  pins, 3 antenna diodes, 2 reset synchronizer pins and 1 of the core-down
  flag), and the broken
  copy still fails on its crossing outside the handshake.

ECO fault found (after r16)
---------------------------

A script read r16's routed database, decoded the wires of two of the 97
nets (``u_delay_line/net12104``, ``clk_core_sram_178_clock``), ran
``extract_parasitics`` at the slow corner and decoded them again: both
came out in a new order (one path from an instance pin, junctions, the
zero-extension point last, round a corner), and the router misreads such a
path as a non-orthogonal wire. The stage had extracted in its own session
before it routed; the separate detailed routes that read the database
cleanly had not extracted. The stage now takes its parasitics from an
extraction run of its own (``flow/scripts/extract.tcl``), and the step
that redrew every net holding an extended point is removed.

Its first run so, ``make eco PSET_ECO=on NUM_CORES=12`` on r16's route:
extraction as before (setup -0.433 ns, hold +0.062 ns, 3,685 slew and 119
capacitance pins); ``repair_design`` resized 475 cells and inserted 53
buffers, ``repair_timing`` resized 5 and inserted one hold buffer; 534
cells new, resized or moved and 1,054 nets unrouted; the detailed route
read the database without DRT-1010 and counted 21,502, 4,594, 3,819, 1,855
and 1,518 markers after its first five iterations. The fifth took 14
minutes, most of it on one thread. The run had not ended when this record
was written; its outcome is not known here.

Two changes were made beside it and are not yet run in the stage: nets
that gained or lost a pin (inputs swapped, a buffer removed) now lose their
wires as well as the nets of new, resized or moved cells; and clock nets
with a register clock pin above 0.240 ns at the slow corner (about 140 ps at
the typical corner, from r16's ratio of 1.71) get a clock buffer at their
sinks' centre. Run on r16's database alone, the latter buffered two clock
gates' output nets (``u_lane0/read_clk`` and
``u_lane1/u_score/u_weighted_gate.gated_clk_283``, seven sinks each).
