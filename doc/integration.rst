Gypsum-PSET chip integration
============================

The trigger ASIC places ``pset`` four times, once per preshower module. Each
copy is the same hard block: an L-shaped outline with the link receiver's
notch in the north-east corner, eight SRAM macros inside, two clocks
(``clk_core`` at 12.475 ns and ``clk_fabric`` at 20 ns) and a supply grid
that ends on met5. Nothing is shared between the copies inside the block, so
every copy needs its own clocks, resets, AHB-Lite slave select and scan
connections.

The floorplan described here is the 30% outline of runs r11 to r23. The
committed views are those of run r23, a clean route of the current RTL and
clock trees with the routed ECO, and its sign-off figures are in the
README's table and in ``runs/r23_eco.rst``. A few figures are still those
of run r13, and are marked so. The block is **not signed off**, and the
items under `Open items`_ are still to be closed.

Outline
-------

Coordinates are in microns, with the origin at the south-west corner of the
block as it sits in R0.

The outline is sized so that cells fill 30% of the core that is left once
the notch and the SRAMs with their halos are taken out. The requirement is
45%, but three arrangements overflowed global routing there, and at 38% the
global route still overflowed by about 14,000 tracks after scan and the
trees (r11). The block therefore starts at 30%, and both the 45%
requirement and the die-area goal, which this outline misses by 5.4%, stay
open and are listed as pending in the sign-off ("Gypsum-PSET design plan",
section Floorplan).

.. list-table::
   :header-rows: 1

   * - item
     - coordinates
   * - bounding box (the LEF ``SIZE``)
     - 2168.90 x 1895.84, 4.112 mm2
   * - L polygon
     - (0, 0), (0, 1895.84), (1168.86, 1895.84), (1168.86, 1074.40),
       (2168.90, 1074.40), (2168.90, 0), 3.290 mm2
   * - notch
     - (1168.86, 1074.40) to (2168.90, 1895.84), 1000.04 x 821.44
   * - core
     - (5.52, 5.44) to (2163.38, 1890.40), less the notch grown by the core
       margin from (1163.34, 1068.96)
   * - obstructions in the database
     - the wells and every routing and cut layer from li1 to met5 over the
       notch

The LEF abstract gives the bounding box as its ``SIZE`` and the L itself as
a polygon on an overlap layer, which is how LEF describes a rectilinear
block. The wells and li1 to met5 are obstructed over the L only, so the
notch is open on every layer to the link receiver and to the strip nets.
Each pin shape sits in a cut-out of the obstruction on its own layer, as
wide as that layer's spacing to wide metal (0.28 um on met2, 0.4 um on met3
and 1.6 um on met5). A wire can land on a pin from outside the L, but no
other wire fits beside it. The strip pins are reached from the notch, the
met2 pins from the north and the met3 pins from the east.

The overlap layer must exist in the top's technology before ``pset.lef`` is
read, and the sky130hd tech LEF has none. A flow that reads one tech LEF can
use a copy of the platform's with this layer added after met5:

.. code-block:: text

   LAYER OVERLAP
     TYPE OVERLAP ;
   END OVERLAP

OpenROAD does not merge a second tech LEF into the first, but the layer can
also be created between the two reads:

.. code-block:: tcl

   read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
   odb::dbTechLayer_create [ord::get_db_tech] OVERLAP OVERLAP
   read_lef pset.lef

A reader that lacks the layer warns (ODB-0176 in OpenROAD) and skips the
outline, which is why the outline is the last item of the abstract's
obstructions. The pins and the routing obstructions still load, and the
placer then sees only the bounding box.

OpenROAD's own placement commands work on bounding boxes in any case.
``place_macro`` refuses the link receiver in the notch (MPL-0041) unless it
is given ``-allow_overlap``, and ``check_placement`` does not compare macros
with each other. The L is in the database as the ``pset`` master's
obstruction boxes on ``OVERLAP``, and a top-level script can check the link
receiver against those.

Pins
----

Every signal pin sits on the outline with its centre on a routing track.
Pins on the horizontal edges are met2 (0.14 x 0.49), and pins on the vertical
edges are met3 (0.8 x 0.3). The strip, calorimeter, candidate and AHB-Lite
pins are packed at 2.76 um (met2) and 2.72 um (met3), while the test ports
are spread along their part of the edge. The candidate pins sit at the foot
of the lane logic, between the lower tables and the delay SRAMs. The spans give the first
and last pin centre.

.. list-table::
   :header-rows: 1
   :widths: 16 44 10 30

   * - edge
     - ports
     - layer
     - span
   * - south, y = 0
     - ``cand1_valid``, ``cand1_word[31:0]``
     - met2
     - x 733.01 to 821.33
   * - south
     - ``cand0_valid``, ``cand0_word[31:0]``
     - met2
     - x 824.09 to 912.41
   * - south
     - ``rst_core_n``, ``clk_core``, ``clk_fabric``, ``rst_fabric_n``
     - met2
     - x 1081.69, 1087.21, 1092.73, 1098.25
   * - south
     - AHB-Lite inputs, then ``ahb_hreadyout``, ``ahb_hresp``,
       ``ahb_hrdata[31:0]``
     - met2
     - x 1114.81 to 1379.77
   * - south
     - ``scan_enable``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - met2
     - x 1412.43 to 2121.75
   * - west, x = 0
     - ``calo1_valid``, ``calo1_position[8:0]``, ``calo1_energy[7:0]``
     - met3
     - y 460.02 to 506.26
   * - west
     - ``calo0_valid``, ``calo0_position[8:0]``, ``calo0_energy[7:0]``
     - met3
     - y 1391.62 to 1437.86
   * - notch south, y = 1074.40
     - ``bx_start``, ``strip_valid``, ``strip_plane``, ``strip_hits[127:0]``
     - met2
     - x 1174.61 to 1532.95
   * - notch west, x = 1168.86
     - ``strip_hits[255:128]``
     - met3
     - y 1080.18 to 1425.62

The calorimeter pins of each lane sit in the read channel between that
lane's two tables, and the strip pins within 400 um of the notch's inner
corner, where the link receiver's outputs are expected. The supply pins are
described under `Power`_.

Clocks
------

Both clocks enter on the south edge at the centre, ``clk_core`` at
x = 1087.21 and ``clk_fabric`` at x = 1092.73. Each pin drives a clkbuf_16
beside it, which drives the long wire to its tree's root.

``clk_core`` reaches every core register, the clock gates of the lanes and
the mask, and both ports of all eight SRAMs. Its tree is built in three
levels. The port buffer drives a 954 um stem to the top node of an H-tree
of clkinv_16 inverters, which splits the core into 8 x 8 regions of 270 x
236 um and passes six inverters on the way to each of 126 clkbuf_16 taps
in 45 regions (107 placed, 19 of them split in two for slew). Each tap
drives the leaf clusters of its region, and each clock gate is copied into
every cluster that it serves, so that no gated net leaves its region. The
trunk nets take a rule of double width and spacing on met4 and met5.
``clk_fabric`` has its own small tree near the AHB-Lite slave, with the 141
registers of the fabric domain as its only sinks. The two
clocks are asynchronous, and the block's only crossings are its handshake
synchronizers, so the top needs no relation between them.

The port budgets count from the mean clock arrival at the block's port
registers, not from the clock pin. At the top, the registers that exchange
data with a copy should therefore be clocked at that copy's mean arrival,
and the spread of the port registers around it is the skew to allow for on
those paths. Both figures are in `Routed figures`_. In r23 the spread of
``clk_core``'s port registers is 0.331 ns at ss, with none of the 387 port
registers over the 0.5 ns that the specification allows. For static timing
the Liberty model carries the insertion delay of each clock pin as its
minimum and maximum clock tree path, from the slow corner's max-RC
parasitics, and ``make check-clock`` measures the same corner on its own
extraction with the kit's maximum-RC rules.

Resets
------

``rst_core_n`` is asynchronous. The core domain enters reset as soon as the
pin falls and leaves it at the second rising edge of ``clk_core`` after the
pin rises. A core reset alone empties both lanes and the delay line, holds
``cand0_valid`` and ``cand1_valid`` low, returns every core register to its
reset value and leaves the fabric domain running. The tables are undefined
afterwards, and ``CONTROL`` resets to 0, so both lanes stay disabled until
software has reloaded their tables and enabled them again. The first
crossing is the first ``bx_start`` registered after the reset ends, and
delay-line entries from before the reset are delivered as empty lists.

AHB-Lite transfers end with ERROR while the core is in reset and until the
fabric side has seen it leave reset, which takes up to six ``clk_fabric``
cycles after the core's release. The first access that the block takes after
a core reset is therefore a transfer that starts at most six ``clk_fabric``
cycles (120 ns) after the second ``clk_core`` edge that follows the rise of
``rst_core_n``.

``rst_fabric_n`` follows the AHB-Lite rule for HRESETn and drives the fabric
domain without a synchronizer, so its release must meet the recovery and
removal checks from the 9 ns input budget. A fabric reset alone returns the
slave to idle and leaves the core running, with its configuration and
tables unchanged. It may be shorter than a ``clk_fabric`` cycle. The slave
accepts a transfer in the first cycle after the release but starts its
access only from the fifth ``clk_fabric`` edge after it, by which time the
core has finished or dropped any access that the reset interrupted.

The full rules, including transfers that meet a reset, are in
"Gypsum-PSET interface", section Resets, and in "Gypsum-PSET design plan",
section Configuration crossing.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The grid has met1 rails,
met4 straps at a pitch of 27.14 um and met5 straps at 27.2 um, and none of
it enters the notch. Over each SRAM, the met5 straps that cross it tie the
macro's ``vccd1`` and ``vssd1`` supply pins. The block's supply pins are the
met5 straps themselves, horizontal and 1.6 um wide, alternating between the
nets every 13.6 um, from x = 5.52 to 2162.46 below the notch and to 1166.34
above it. ``VDD`` has 69 of these straps, the lowest from y = 31.84 to 33.44,
and ``VSS`` has 69, the lowest from y = 18.24 to 19.84. ``VDD`` has one more
met5 strap off this pitch, from y = 11.10 to 12.70, below the lowest ``VSS``
strap. It runs in four pieces from x = 5.52 to 2150.38, with gaps from
437.36 to 438.96, 576.26 to 577.86 and 739.10 to 1117.46, and each piece is
a pin shape like the straps (73 shapes for ``VDD``, 69 for ``VSS``). The met4
straps are not pins, and the
abstract's obstruction covers them.

The supply can therefore be reached only on met5. A top-level met5 strap
over the block must lie on one of the block's straps of the same net, or it
will short to the other net.

The IR figure of r23 feeds each rail over all of its met5 pin shapes with an
ideal supply, which is the best case. It says little until the real bump or
pad positions are known and given to sign-off as sources. The budget is 3%
of 1.8 V (54 mV) per rail for this level.

Port budgets
------------

Budgets are given against the mean clock arrival at the block's port
registers (see `Clocks`_). An input budget is the latest arrival of the data
after that edge, and the data must be held until the edge itself (a minimum
of 0). An output budget is the time that the outside needs after the block's
data, so the block's data must arrive by the period less the budget. The
block is timed with a sky130_fd_sc_hd__buf_2 driving every input and 20 fF
on every output, so the top must drive the inputs at least that strongly and
load the outputs with no more.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (max)
     - output (max)
   * - ``strip_hits``, ``strip_valid``, ``strip_plane``, ``bx_start``
     - ``clk_core``
     - 4.4 ns
     -
   * - ``calo0_*``, ``calo1_*``
     - ``clk_core``
     - 6.2 ns
     -
   * - ``cand0_*``, ``cand1_*``
     - ``clk_core``
     -
     - 5.6 ns
   * - AHB-Lite inputs and ``rst_fabric_n``
     - ``clk_fabric``
     - 9.0 ns
     -
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - ``clk_fabric``
     -
     - 9.0 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk_core``
     - 6.2 ns in func, 20 ns in shift
     - 6.2 ns in func, 20 ns in shift
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_fabric``
     - 6.2 ns in func, 20 ns in shift
     - 6.2 ns in func, 20 ns in shift

``rst_core_n`` has no budget. Its spread to the synchronizer is bounded to
10 ns and it has no hold check. ``ahb_hburst``, ``ahb_hprot`` and
``ahb_htrans[0]`` are not read. The functional ports keep their budgets in
the shift mode, because the scan flops' data checks stay live under
``scan_enable``.

In r23 every port path meets its budget at ss, tt and ff (see `Routed
figures`_). The AHB-Lite slave
decodes the address phase straight into its registered ``ahb_hreadyout``
and ``ahb_hresp``, which leaves about 10 ns of the 20 ns period inside the
block after the 9 ns input budget. The top's AHB-Lite fabric must therefore
deliver the address phase within those 9 ns.

Scan
----

Every flop is a scan flop, in 16 chains from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 hold the core domain's flops and shift on
``clk_core``, chain 15 holds the fabric domain's flops and shifts on
``clk_fabric``. No chain crosses a domain, so none has a lockup latch, and
no chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length (r13)
   * - 0 to 14
     - ``clk_core``
     - 326 or 327 flops each
   * - 15
     - ``clk_fabric``
     - 141 flops

Shift needs ``scan_enable`` and ``test_mode`` both at 1, with both clocks at
40 ns and the scan ports timed at half that period. ``test_mode`` bypasses
the core reset synchronizer, so that the tester drives the core reset from
``rst_core_n`` directly. The clock gates are sdlclkp cells whose test enable
is ``scan_enable``, so every gated register shifts. In functional operation
both pins must be held at 0.

Views
-----

``make handoff`` builds the views from the final routed database into the
hand-off folder (``build/pset/handoff``) and checks them. The LEF must match
the netlist's ports and the DEF's pins and carry the DEF's L as its outline.
Its obstructions must cover the L on every layer apart from the pins'
cut-outs and leave the notch open, every strip pin must face the notch
unobstructed, and the supplies must be on met4 or met5 only. OpenSTA must
read the model, with arcs on every port and the insertion delay on both
clock pins. The GDS must hold the eight SRAM layouts, and each SDC must read
back into exactly the constraints of the flow's own files. ``make
handoff-check-broken`` shows each of these checks failing on a copy that is
wrong on purpose. The LEF and the Liberty model are also committed under
``views/``, and every whole sign-off run compares them with the ones just
rebuilt. ``make handoff-views`` copies a checked pair there. The committed
pair is r21's.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - view
     - contents
     - corner and derates
   * - ``pset.gds``
     - the routed layout with the kit's cells and the eight SRAM layouts
       merged in
     -
   * - ``pset.lef``
     - OpenROAD's abstract with the L as its outline, obstructed over the L
       on the wells and li1 to met5, the signal pins on their edges, ``VDD``
       and ``VSS`` on met5
     -
   * - ``pset_ss_100C_1v60.lib``
     - timing model of the functional mode, with setup and hold on the
       inputs, clock-to-output on the outputs and the clock pins' insertion
       delay
     - ss, 1.60 V, 100 C, max RC. Late derates of 1.113 on cells (5% OCV and
       6% aging), 1.05 on nets and 1.166 on the SRAMs, early 0.95 and 0.90
       on the SRAMs
   * - ``pset.v``, ``pset_pg.v``
     - the final netlist, without and with supply pins
     -
   * - ``pset_ss_100C_1v60.spef``, ``pset_tt_025C_1v80.spef``,
       ``pset_ff_n40C_1v95.spef``
     - parasitics from OpenROAD's extractor with the kit's max, nominal and
       min rules and the kit's nominal via resistances, as sign-off extracts
     - ss with max RC, tt with nominal and ff with min
   * - ``pset_func.sdc``, ``pset_shift.sdc``
     - each mode's constraints with the shared files inlined and each port
       budget's reference register written out
     - the derates above, as constraints
   * - ``clock_trunk.rpt``
     - the trunk-layer report of ``make check-trunk``
     -

OpenROAD's ``write_timing_model`` sets the SDC's derates aside while it
builds the model. The flow therefore writes the underated model and shifts
each arc by what the derates change in the same figure of the same session:
the port's slack for setup and hold, the output's arrival for
clock-to-output, and the clock latency for the tree paths. The model is
written from the SDC without its port driver, since the top's own drivers
would otherwise be counted twice. It has no arcs on ``scan_enable`` and
``test_mode``, which the functional mode holds at 0, or on the unread AHB-Lite
inputs, and ``rst_core_n`` has a setup arc only.

For hold at the top, and for the shift mode, the top should time the copies
flat, with ``pset.v`` and the SPEF of each corner for each instance. The
model holds only the late clock-to-output of each output, so it cannot show
hold at the block's outputs.

Routed figures
--------------

The figures below come from run r23 (``runs/r23_eco.rst``), the RTL of
commit b061fea through the flow of commit 6274fab, the routed ECO
included, and from its whole sign-off run, unless their source says
otherwise. The port slacks marked "r23 hand-off" were read from r23's
hand-off views, one corner in a session (``make
port-report``, with the hand-off SDC and each corner's SPEF). Figures that
rest on the SRAMs' typical-only Liberty views are marked as estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - figure
     - value
     - source
   * - ``clk_core`` mean arrival at the port registers
     - 2.861 ns at ss, 1.611 ns at tt, 1.098 ns at ff
     - r23 sign-off
   * - ``clk_core`` port-register skew (limit 0.5 ns)
     - 0.331 ns at ss, none of 387 port registers over; 0.179 ns at tt and
       0.116 ns at ff
     - r23 sign-off
   * - ``clk_fabric`` mean arrival at the port registers
     - 1.201 ns at ss, 0.658 ns at tt, 0.435 ns at ff
     - r23 sign-off
   * - insertion delay in the model, rising edge, ss with derates and max RC
     - ``clk_core`` 2.282 to 3.360 ns, ``clk_fabric`` 0.965 to 1.215 ns
     - r23 hand-off model
   * - ``clk_core`` arrival at ss with max RC, earliest and latest sink,
       mean (limit 3.5 ns at the latest)
     - latest 3.469 ns (r22 3.455 ns; r21: earliest 2.777 ns, latest
       3.457 ns, mean 3.056 ns)
     - r23, ``make check-clock``
   * - clock-pin slew at tt (limit 150 ps)
     - 136.43 ps at the worst pin; r21 had 158.37 ps on 8 of 5,033 pins,
       behind a clock-gate net that the routed ECO now buffers
     - r23 sign-off
   * - clock trunk on met4 and met5 (limit 95%)
     - 86.0% of 32,558 um
     - r23, ``make check-trunk``
   * - setup at ss
     - +0.120 ns, the worst of both modes (estimate)
     - r23 sign-off
   * - hold
     - +0.076 ns, the worst of both modes and all corners; in func
       +0.455 ns at ss, +0.182 ns at tt, +0.076 ns at ff
     - r23 sign-off
   * - worst input setup slack at ss
     - strip +4.527 ns, calorimeter +2.994 ns, AHB-Lite +8.025 ns,
       ``scan_in`` +2.753 ns
     - r23 hand-off
   * - worst output setup slack at ss
     - candidates +4.465 ns, AHB-Lite +8.462 ns, ``scan_out`` +2.646 ns
     - r23 hand-off
   * - worst input hold slack at ff
     - strip +0.234 ns, calorimeter +0.222 ns, AHB-Lite +0.152 ns,
       ``scan_in`` +0.162 ns
     - r23 hand-off
   * - worst output hold slack at ff
     - candidates +0.253 ns, AHB-Lite +0.265 ns, ``scan_out`` +0.456 ns
     - r23 hand-off
   * - power, workload at tt
     - 135.3 mW (estimate)
     - r23 sign-off
   * - static IR drop per rail, fed over every met5 pin shape
     - 0.072%, 1.29 mV (estimate)
     - r23 sign-off
   * - cells, flops
     - 71,250 placed cells with taps, fill excluded, 5,033 flops
     - r23 sign-off

Timing through the SRAMs' read ports rests on the same typical views, with
the 10% typical-view derate times the aging derate, and is an estimate too.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - figure and state
   * - antennas
     - 52 nets over the antenna ratio, 45 of them into SRAM pins, mostly
       on met4 (r23; r22 42); DRC and LVS are clean and the detailed route
       ended with no marker (r23)
   * - setup inside the block
     - met in both modes at every corner (r23, estimate)
   * - clock trees
     - trunk on met4 and met5 86.0% against 95% (r23); every trunk net has
       the trunk rule, and the insertion delay (3.469 ns against 3.5 ns at
       ss with max RC), the clock-pin slew and the port-register skew pass
       (r23)
   * - slew and capacitance
     - 525 pins over 0.9 ns and 10 over their capacitance limit at ss,
       on nets that the router sent round the crowded channels, after the
       routed ECO's sizing and repair (r23, ``runs/r23_eco.rst``; r22 1,196
       and 21)
   * - outline
     - 30% starting utilization against the required 45%, and a bounding
       box of 4.112 mm2 against the goal of 3.903 mm2
   * - link receiver in the notch
     - OpenROAD's ``place_macro`` and ``check_placement`` use the bounding
       box, so the link receiver is placed with ``-allow_overlap`` and
       checked against the L (see `Outline`_). Its place in the notch and
       the wiring to the 259 strip pins are to be settled with the chip
       floorplan.
   * - supply pins
     - on met5 only, so the top's grid must match the block's met5 tracks
       (27.2 um) over the block
   * - IR drop
     - 0.072% with every met5 strap as a source (r23, estimate). The bump or
       pad positions are needed for a meaningful figure.
   * - timing model
     - functional mode at ss only, late clock-to-output only, supplies
       written as plain input pins without ``pg_pin`` groups. No tt, ff or
       shift-mode model is built.
   * - SRAM views
     - every SRAM figure is an estimate until the kit ships slow and fast
       views of the macros
