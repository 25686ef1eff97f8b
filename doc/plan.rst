Gypsum-PSET design plan
=======================

Gypsum-PSET tags electron candidates for the Level-1 electron trigger. In
every bunch crossing it receives the strip hit map of one preshower module,
finds the narrow clusters in it and keeps the cluster list in a delay line
until the calorimeter has formed its clusters for that crossing. Two road
lanes then take one calorimeter cluster per cycle each, look up a strip
window and an expected position for it, and report the X-Y cluster pair that
lies closest to the projection. The trigger ASIC places four copies of the
block, one per preshower module. The block is one flat hardened level,
``pset``, closed on sky130hd at 80.16 MHz under the long-life grade.

This page is the specification. Ports, registers, formats and the outcome
of colliding requests are in ``interface.rst``, which the testbench is
written from. The review of this plan is in ``design_review.rst``.

Operation
---------

A bunch crossing lasts two ``clk_core`` cycles. The link receivers deliver
the X plane's 256-strip map in the first cycle, marked by ``bx_start``, and
the Y plane's map in the second, each on the 256-bit ``strip_hits`` bus.
Every input is registered at the pins. The mask then removes dead or noisy
strips, and two cluster finders, one per 128-strip row, search each row from
both ends for clusters of one or two strips, as the front-end fast cluster
finder of the ABC130 does (ABC130 fast cluster finder and correlator note,
section 2). Wider runs come from delta rays and are dropped. Each finder
takes the X map in one cycle and the Y map in the next.

The four row lists of a crossing (X row 0, X row 1, Y row 0, Y row 1, four
8-bit cluster words each) are written to four 256x32 SRAMs at the address
of the crossing. ``LATENCY`` crossings later the lists are read back and
handed to both lanes, just in time for the calorimeter clusters of that
later crossing.

Each lane takes one calorimeter cluster per cycle. Its 9-bit position
addresses two 512x32 tables, the road table (X and Y strip windows) and the
position table (expected X and Y centres, corrected for sensor alignment).
The lane keeps the first five clusters of each plane that lie in the window,
scores all 25 X-Y pairs by weighted distance to the expected centres plus a
penalty for unequal widths, and picks the lowest score. Nine cycles after
the calorimeter cluster is registered, the lane emits the candidate word.
Both lanes together take four calorimeter clusters per crossing and compute
50 pair scores per cycle.

Configuration registers, the mask and the tables are written over 32-bit
AHB-Lite on ``clk_fabric``. Every access crosses into the core domain by a
four-phase handshake and is performed there.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - domain
   * - ``clk_core``
     - 12.475 ns
     - 40 ns
     - pin registers, finders, delay line, lanes, configuration registers,
       every SRAM port
   * - ``clk_fabric``
     - 20 ns, asynchronous
     - 40 ns
     - AHB-Lite slave and the fabric half of the handshake

``rst_core_n`` is asynchronous. A two-stage reset synchronizer asserts the
core reset at once and releases it at the second ``clk_core`` edge after
the pin rises. When ``test_mode`` is high the synchronizer is bypassed, so
that the tester drives the core reset directly. ``rst_fabric_n`` follows the
AHB-Lite rule for HRESETn and drives the fabric domain without a
synchronizer, so its release is timed by recovery and removal checks from a
9 ns input budget. A reset of either domain leaves the other running, as
``interface.rst`` describes.

The ``func`` mode holds ``scan_enable`` and ``test_mode`` at 0. The
``shift`` mode holds both at 1 and clocks both domains at 40 ns. Every scan
chain stays inside one clock domain, so shift has no crossing.

Crossing framing
----------------

A crossing starts at each registered cycle with ``bx_start`` high. We count
edges of ``clk_core`` from the edge m that registers the first cycle of
crossing k, so crossing k + 1 starts at m + 2. The first cycle's map must be
an X map and the second a Y map. A map in the wrong cycle, or with
``strip_valid`` low, reads as having no hits, and a sticky status bit
records the fault. Framing faults are recorded but not repaired, because the
link receivers deliver a fixed cadence.

Register and mask writes are performed at the edge that ends a cycle whose
registered ``bx_start`` is low. With regular framing that is always the edge
m that starts a crossing, so a new mask, weight, penalty or lane enable
applies to a whole crossing and never to half of one. A write is also
performed at the end of a cycle whose registered ``bx_start`` is high for
the second cycle in a row. Framing is broken there already, and with
``bx_start`` stuck high no other edge would come. The write therefore waits
at most one cycle, whatever ``bx_start`` does.

A cycle with ``bx_start`` high is the first cycle of its crossing only. When
the next crossing starts in the cycle after it, the crossing has no second
cycle, and its Y rows are written as empty slots (see Delay line).

Strip path
----------

.. list-table::
   :header-rows: 1

   * - edge
     - X map of crossing k
     - Y map of crossing k
   * - m
     - pin register
     -
   * - m + 1
     - finder stage 1 (mask applied, cluster starts and widths)
     - pin register
   * - m + 2
     - finder stage 2 (four slots per row)
     - finder stage 1
   * - m + 3
     - SRAMs 0 and 1 sample the write, address k mod 256
     - finder stage 2
   * - m + 4
     -
     - SRAMs 2 and 3 sample the write, address k mod 256

The finder's second stage picks the two lowest and the two highest cluster
starts of a 128-bit vector. It is built as a tree of 16-bit groups, so that
its depth grows with the logarithm of the row length.

Delay line
----------

The delay line writes one entry and reads one entry per crossing, through
the SRAMs' separate ports. The list for crossing k + 1's calorimeter clusters
is read at the start of crossing k + 1, as below.

.. list-table::
   :header-rows: 1

   * - edge
     - delay line, for crossing k + 1
   * - m + 2
     - port 1 of all four SRAMs samples address (k + 1 - L) mod 256
   * - m + 2.5
     - read data after the falling edge
   * - m + 3
     - capture registers at the read faces, with no logic in front
   * - m + 4
     - each lane's list register loads the list (or the empty list)

The read address is formed in the cycle before m + 2 from the ``LATENCY``
register as it stands after edge m + 1, so a latency written at edge m, or
at edge m + 1 after a framing fault, applies from crossing k + 1 on. The
capture registers load in every cycle, which needs no enable in front of
them, and the lanes take the value of edge m + 3 at edge m + 4.

**Smallest latency.** The Y lists of crossing j are sampled at its start
plus 4 and written at the falling edge after that. The list of crossing
j + L is read at crossing j + L's start, which is j's start plus 2L. The
read must come after the write, so 2L > 4, which gives L of at least 3.
L = 2 would read at the same falling edge as the Y write, which the SRAM
does not define.

**Crossings of one cycle.** When crossing j + 1 starts in the cycle after
j's start, the finder words after j's X words are j + 1's X clusters. The
Y SRAMs then write empty slots for j at j's X write (its start plus 3), and
j gets no later Y write. The Y port is free at that edge, because only a
crossing that started one cycle before j could write there, and that one
has no second cycle either. The read of entry j for crossing j + L comes in
the second cycle of crossing j + L - 1, which starts at j's start plus 2
at the soonest when L = 3. The read is then sampled at j's start plus 4 or
later, at least one edge after j's last write, whatever the crossings in
between last.

**Empty entries.** SRAM contents are random at power-up, and entries
written before a core reset belong to another run. A count of crossings
since the core reset, saturating above 255, tells whether the entry for
crossing k + 1 - L has been written since the reset (k + 1 - L of at least
1). An entry that has not is delivered as the empty list. Every crossing
writes all four SRAMs, whether or not its maps were valid, so a plane
without a valid map is stored as empty slots and an entry never carries
the clusters of the crossing 256 earlier.

Lanes
-----

Edge 0 is the edge that registers a calorimeter cluster at the pins. The
candidate register must be loaded by edge 10, because of the Level-1
latency budget, and the plan loads it at edge 9 so that one stage stays
spare for timing closure.

.. list-table::
   :header-rows: 1

   * - edge
     - lane stage
   * - 0
     - calorimeter pin register
   * - 1
     - both tables' port 1 samples the position, the cluster copies the
       weights and the penalty, a same-cycle table write is caught in a
       bypass register
   * - 2
     - table data registered at the macros, with no logic after the
       half-cycle read
   * - 3
     - bypass mux, window compares and compaction to the kept lists
   * - 4
     - distances to the expected centres
   * - 5
     - weighted distances
   * - 6
     - pair scores and the first level of the minimum
   * - 7
     - minimum, levels two and three
   * - 8
     - minimum, levels four and five, candidate word
   * - 9
     - candidate output register

The lane's list register loads at m + 4 and holds for two cycles, so both
calorimeter clusters of crossing k + 1 pass edge 3 with its list (the first
at its own edge 3 = m + 5, the second at m + 6).

A cluster's centre is ``{row, address, width}`` in half-strips, and the
expected centre has two more fraction bits, so distances are 11 bits,
weighted distances 15 bits and scores 16 bits with no overflow
(2 x 15 x 2047 + 255 = 61,665). The score field of the candidate saturates
at 31.

The width penalty makes the score a true function of the pair, so every
pair is scored. The minimum tree compares neighbours in pair order and lets
the left operand win ties, which gives the tie rule of ``interface.rst``
with no extra logic.

Clock gates cut the clocks of idle lane stages. A stage's gate opens when a
valid cluster enters or leaves the stage, and its data registers load zero
when no cluster enters, so an emptied stage loads its zero once and
``cand_word`` is zero whenever ``cand_valid`` is low. Valid bits are never
gated.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - port 0 (read-write)
     - port 1 (read)
   * - ``u_delay_line.u_sram_x0``, ``x1``, ``y0``, ``y1``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``, 480 x 398 um
     - one finder write per crossing
     - one list read per crossing
   * - ``u_laneN.u_road_table``, ``u_laneN.u_position_table``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``, 683 x 417 um
     - AHB write and read-back
     - one lane read per cycle

Both ports of every SRAM run on ``clk_core``. The kit ships only a typical
Liberty view of these SRAMs, so every timing figure through them is an
estimate and carries the 10% typical-view derate times the aging derate.
Read data changes about 0.4 ns after the falling edge in that view, which
leaves about 5.6 ns at the capture register. The SRAMs' 0.04 ns input-slew
limit cannot be met by any cell, so those pins are listed as macro-pin
exceptions and held to the SDC's 0.9 ns instead.

A table write that meets a lane read of the same entry in the same cycle
would leave the read undefined. The lane compares its read address with the
port-0 write of the same cycle and catches the write data in a bypass
register, which is muxed over the captured word one stage later, so the
half-cycle path keeps no logic.

A core reset clears the registers that drive the table addresses at any
moment. Ordinary set-up and hold analysis does not cover that, and if it
happens inside the SRAM's window, the macro can open two word lines at once
or cut a port-0 write short and overwrite a stored word. We therefore treat
all four tables and the delay SRAMs as undefined after a core reset. The
delay line already ignores entries written before the reset, and the lane
enables reset to 0, so software reloads the tables before it enables a lane.

Configuration crossing
----------------------

The AHB-Lite slave decodes the address-phase inputs straight into its
registered ``ahb_hreadyout`` and ``ahb_hresp``. That is the only way to give
a zero-wait OKAY to IDLE and BUSY and still hold the first data-phase cycle
of a real transfer. It leaves about 10 ns of the 20 ns period after the
9 ns input budget.

A legal transfer is handed to a four-phase handshake. The fabric side holds
the address and write data, which have no reset, and raises a request. The
core side sees it through a two-stage synchronizer, performs the access,
holds the read data in a register with no reset and raises an acknowledge,
which the fabric side synchronizes before it completes the transfer. The
held data is stable whenever the other side samples it, so no Gray code is
needed.

Resets are handled by these rules.

* Only the request, acknowledge and state flops are reset, so a reset on
  one side never changes data that the other side is capturing.
* After its reset the core side ignores the request until it has seen it
  low, so a request raised before a core reset is never performed after it.
* The core reset sets a fabric-side flag asynchronously, through the reset
  synchronizer's asynchronous assertion, so no core reset pulse can be
  missed. The fabric reads the flag through a synchronizer, ends a pending
  transfer with ERROR, drops its request and waits for the acknowledge to
  fall before it clears the flag.
* The fabric's acknowledge synchronizer resets to busy, and the fabric
  starts no request before the fifth ``clk_fabric`` edge after its reset
  ends. A fabric reset can be shorter than a cycle, and the core can take
  the old request and hold its acknowledge high until four ``clk_core``
  cycles (50 ns) after the reset falls. The fifth edge after the release
  comes at least 80 ns after the fall, so the synchronizer has sampled the
  stale acknowledge low by then and the next transfer cannot complete on
  it.

Floorplan
---------

The outline is an L. The link receiver macro of the ASIC fills a notch of
about 1,000 x 820 um in the north-east corner. Strip maps enter on the
notch's two inner edges, near the inner corner, calorimeter clusters on the
west edge, and candidates and AHB-Lite leave on the south edge.

* West column, north half: lane 0. Its two tables are stacked at the west
  edge with their read faces looking into a channel of rows between them,
  where the capture registers sit. The lane's logic fills the column between
  the tables and the notch.
* West column, south half: lane 1, laid out the same way.
* Inner corner: the strip pin registers, the mask and both finders, in a
  band of rows under the notch's south edge and at the top of the column.
* South-east arm: the four delay SRAMs in two rows, the upper row mirrored
  so that all four read faces look into one channel, and the upper row's
  write faces look up into the finders' band.
* South edge: candidates at the foot of the lane column, the clocks and
  resets at the centre, AHB-Lite east of them under the delay SRAMs, and
  the test ports spread along the rest.

The tables are mirrored east to west (MY, and R180 for the upper table of
each lane), so that the read-address face (``addr1``, ``csb1``) looks at
the calorimeter pins on the west edge and the port-0 control face at the
logic column, where the configuration logic sits.

Every face of these SRAMs carries pins, so no macro is flush with the
core's edge or with another macro. Halos are 10 um. Read-data pins are
limited to 27.6 fF, so every ``dout`` face gets a band of rows within about
40 um, where the capture registers sit.

**Channels.** Both lanes' logic sits in the column east of the tables, and
the trials of r07 showed that this column is what runs out of tracks first:
every micron given to a band or channel elsewhere made the overflow worse,
and every micron given back to the column made it better. So the channels
are sized to the nets that must cross them and no wider. A channel of
height h carries about h / 0.68 met3 tracks and, with a quarter of met1 lost
to the rails, 0.75 h / 0.34 met1 tracks, or about 3.7 horizontal tracks per
micron, halos included.

.. list-table::
   :header-rows: 1

   * - channel
     - nets along it
     - height
     - horizontal tracks
   * - tables' read channel, per lane
     - 64 captured data bits, 18 calorimeter bits, 9 read-address bits
     - 53.6 um after the faces are snapped (50 um set)
     - about 195
   * - table channel, between the lanes
     - two tables' port-0 faces: 32 write-data bits, 2 x 32 read-back bits,
       mask and address bits, about 110 in all
     - 50 um
     - about 185
   * - delay SRAMs' read channel
     - 128 captured list bits at the capture registers, which feed both
       lanes' list registers
     - 120 um, of which 20 um in the middle is a placement blockage
     - about 440
   * - front band, under the notch
     - 131 strip row 0 and framing bits, the mask and finder logic, the
       upper delay SRAMs' write data (2 x 46 pins)
     - 115 um
     - about 425
   * - south band, west band, north band, east band
     - pins of one face each
     - 38, 30.5, 30.5 and 30.5 um
     - 140, 110, 110 and 110

Global-route gcells are 6.9 um square from the origin, and an SRAM's pins
overflow the global route unless their face lies just past a gcell
boundary. A face that looks up gets its edge 0.8 um above a boundary, and
one that looks down 0.8 um below one. The turned tables (R180) align their
read face, which is their bottom one. The turned delay SRAMs (MX) have busy
pins on both faces, and their height leaves no offset that suits both, so
each face gets 4.8 um of free gcell. The south band is 38 um because the
snapping can take up to 6.9 um from the band under a macro, and a face must
keep 30 um of channel. The middle of the delay
read channel is blocked for placement, since lane cells spilled into it and
crowded its mouth at the column (r07, candidates f and g). The channel's mouth in the
logic column is kept clear as well: a soft placement blockage 90 um wide,
west of the lower delay SRAM's halo and as tall as the channel plus 30 um,
keeps the global placer's cells out of it, while repair and legalization
may still use it. With lane 1's scoring logic placed there, r14's detailed
route left 777 of its 895 markers after the eighth iteration within 200 um
of the mouth, mostly met1 shorts among that logic and the delay line's nets
that pass it to both lanes; r15, with the blockage, left 1 of its 338 there
after the same iteration (``runs/r14_route_trial.rst``,
``runs/r15_route.rst``).

**Outline size.** The outline is sized from the synthesized cell area so
that cells fill a set share of the area left by the macros, their halos
and the notch. The requirement is 45%, and it does not route. Three
arrangements were tried there, each judged at global route right after
global placement: the arrangement of r06 (64,034 overflowing tracks, r07
candidate a), r07's candidate e with the tables turned and the channels
narrowed (36,266), and the present one, with met1 and met2 counted at the
capacity that the detailed router finds (37,130, r11). At 45% the SRAMs
and their halos take 72% of the core, and the lane column is 224 um wide
for both lanes. Lanes side by side along the south edge do not fit the
die-area goal either. Each lane's stacked tables take 703 x 903 um with
halos and read channel, so the tables alone need 1,406 um of the width,
and the four delay SRAMs (1,000 x 935 um with halos and read channel) must
then sit north of the lanes beside the notch. With the south and north
bands that makes the L 1,907 um tall before the finders get any rows, and
it leaves the lanes about 500 um of logic column in all. The RTL change in the
lanes that would cut their routing demand has not been made.

At 38%, where the bounding box still meets the die-area goal, the global
route overflowed by 14,010 to 15,207 tracks once scan, repair and the
trees were in (r10, r11). Scan stitching alone raised the global route's
demand by 10% and the trees by another 7%. After the trees the overflow
falls with the utilization as below (r11, at a placement density of 0.68,
3 threads each). At 30% and a density of 0.55 it was 2,238.

.. list-table::
   :header-rows: 1

   * - starting utilization
     - bounding box (mm2)
     - overflowing tracks after the trees
   * - 38%
     - 3.860
     - 15,207
   * - 33%
     - 4.002
     - 3,262
   * - 30%
     - 4.110
     - 2,029
   * - 27%
     - 4.242
     - 1,893

Below 30% the overflow hardly falls at 0.68, since what is left sits at
SRAM faces and pins. The other points were not run at 0.55. The flow therefore starts at 30%. This is a trial figure, since
the block has not yet routed cleanly there, and both the utilization and
the die area stay open in ``signoff/pending``. With the RTL of commit
b061fea that gives the die below (r21); the core figure is that of commit
818909b, whose outline was 0.92 um narrower.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die, L polygon
     - 2168.90 x 1895.84 um bounding box (4.112 mm2), L 3.290 mm2
   * - notch
     - 1000.04 x 821.44 um
   * - core, L polygon inside the margins
     - 3.244 mm2
   * - macros with halos
     - 2.062 mm2
   * - area left for cells, core less macros with halos
     - 1.182 mm2, 30.0% used at the floorplan
   * - lane column
     - 433 um wide

The bounding box is 5.3% over the die-area goal of 3.903 mm2, which was set
for 45%. The notch is 20% of the bounding box.

The global placer packs the cells to a local density of 0.55 instead of
spreading them over the free area. The detailed router's markers lie on
met1 in the lanes' dense logic, among small NAND and inverter cells, and
at 0.55 its first two iterations left 21% fewer markers than at 0.68
(r11). Spreading further lengthens the wire more than it relieves the
crowded gcells: at 0.45 the global route overflowed by 9,402 tracks after
the trees, against 2,238 at 0.55.

Power grid
----------

The grid has met1 rails and met4 and met5 straps, stopping at the notch.
Over each SRAM, met5 straps tie the macro's met4 supply pins, at a pitch
that leaves tracks for the clock trunks.

**IR budget.** The limit is 3% of 1.8 V, 54 mV per rail, for this level.
With 10 mW per SRAM the eight macros draw 80 mW, and the logic's workload
power is expected at 20 to 40 mW, so the block draws about 60 to 70 mA per
rail.

Clock tree
----------

``clk_core`` enters at the south edge's centre. Its trunk, from the root to
the last buffer level, runs on met4 and met5 at double width and spacing,
and at least 95% of the trunk's wire length must lie there. The leaves
route normally. SRAM clock pins are balanced with the flops rather than hung
early on a macro branch. Insertion delay must stay within 3.5 ns at the slow
corner. The clock-pin slew limit of 150 ps at the typical corner binds the
leaves harder than the 0.45 ns cap of the SDC, so the last stage drives
small clusters. ``clk_fabric`` has its own small tree near the AHB slave.

No trunk inverter drives more than ten loads: a node over that is copied,
each copy at the centre of its share of the loads and driven by the same
parent, since the node over lane 0's selection logic drove 17 taps and was
the slowest stage of the tree (latest sink 3.614 ns at ss on placement
parasitics, 3.511 ns with the copies). The port budgets count from the mean
clock arrival at all registers, and sign-off holds the registers on port
paths within 0.5 ns of it; free registers, whose leaf is a clkbuf_8, arrive
about 0.15 ns before gated ones. A free leaf driver whose registers on paths
from or to the data ports or the SRAMs come more than 0.25 ns before the
mean therefore gets a clkbuf_4 ahead of it, as long as its latest sink
stays within 3.4 ns.

The grade and the constraints
-----------------------------

Each mode's SDC sets the sign-off OCV of 5% early and late on cells and
nets and a late cell derate of 1.113, which is the 5% OCV and the 6% aging
derate multiplied. The SRAMs take the typical-view derate of 10% in place
of the OCV, times the aging derate late (1.166). Max transition is 0.9 ns
on data and 0.45 ns on clock paths. Uncertainty is 0.37 ns for setup and
0.05 ns for hold. Signals route on met1 to met4 and only the clock trunks
use met5.

**Stage budget.** Of the 12.475 ns period, the uncertainty takes 0.37 ns
and a flop's clock-to-output and setup about 0.9 ns at the slow corner with
the derate. About 11.2 ns remain, or 10 ns of logic before the 1.113
derate, which is about eight levels of full adders or mux4 cells.

Crossings between the clocks and from ``rst_core_n`` are bounded by
``set_max_delay`` of 10 ns with ``set_false_path -hold``. Nothing else is
excepted.

Scan
----

Every flop is a scan flop, in 16 chains. The fabric domain's flops form one
chain of their own, and the core domain's flops form the other 15, balanced
within a few flops of each other. No chain ends on a synchronizer's first
stage. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells whose test enable
is ``scan_enable``, so every gated register shifts.

Verification
------------

The reference model (``model/pset_model.sv``) computes the cluster lists,
the delay-line pairing, the candidates and the register behaviour from the
inputs that the testbench applies, and the testbench uses it as its
scoreboard. The testbench is written from ``interface.rst``. One run is a
sustained workload with both lanes busy every cycle and realistic strip
occupancy, which measures throughput and latency and gives the activity for
the power analysis. The other runs cover the cluster finder's cases,
configuration under traffic, each reset alone, the table bypass, the
latency range, the AHB-Lite protocol, and the short resets and missing maps
of the second review. ``design_review.rst`` names the run for each review
finding. Line and branch coverage must reach 90%, and CI measures both.

RTL freeze
----------

The RTL is frozen at commit 818909b. With the flow of commit 82507cf its
outline has a bounding box of 1941.66 x 2010.08 um (3.903 mm2, the L itself
2.894 mm2). From then on an
RTL change needs a reason from a report, a review or a failing test, and
its commit names that reason.
