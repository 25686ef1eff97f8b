Gypsum-PSET interface
=====================

This page gives what is seen at the ports and registers of ``pset``, fully
enough to write a testbench from. Cycle numbers count rising edges of
``clk_core`` unless a line names ``clk_fabric``. "Registered at edge n" means
the value present at the pin just before rising edge n.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_core``
     - in
     -
     - Core clock, 12.475 ns (80.16 MHz), two cycles per bunch crossing.
   * - ``clk_fabric``
     - in
     -
     - AHB-Lite clock, 20 ns, asynchronous to ``clk_core``.
   * - ``rst_core_n``
     - in
     - async
     - Core domain reset, active low. Asserted and released at any time.
   * - ``rst_fabric_n``
     - in
     - ``clk_fabric``
     - Fabric domain reset (HRESETn), active low, asserted at any time and
       released in step with ``clk_fabric``. Any length is allowed.
   * - ``bx_start``
     - in
     - ``clk_core``
     - High in the first cycle of each crossing, so high every second cycle.
   * - ``strip_valid``
     - in
     - ``clk_core``
     - The strip map on ``strip_hits`` is valid in this cycle.
   * - ``strip_plane``
     - in
     - ``clk_core``
     - Plane of the map, 0 for X and 1 for Y.
   * - ``strip_hits[255:0]``
     - in
     - ``clk_core``
     - Hit map of one plane. Bit ``128*row + address`` is strip ``address``
       (0 to 127) of row ``row`` (0 or 1).
   * - ``calo0_valid``, ``calo1_valid``
     - in
     - ``clk_core``
     - A calorimeter cluster for lane 0 or lane 1 is present.
   * - ``calo0_position[8:0]``, ``calo1_position[8:0]``
     - in
     - ``clk_core``
     - Cluster position, the address of both of the lane's tables.
   * - ``calo0_energy[7:0]``, ``calo1_energy[7:0]``
     - in
     - ``clk_core``
     - Cluster energy, carried to the candidate word.
   * - ``cand0_valid``, ``cand1_valid``
     - out
     - ``clk_core``
     - A candidate word is present. Registered output.
   * - ``cand0_word[31:0]``, ``cand1_word[31:0]``
     - out
     - ``clk_core``
     - Candidate word, zero whenever the valid is low. Registered output.
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - ``clk_fabric``
     - AHB-Lite slave inputs. ``ahb_hburst`` and ``ahb_hprot`` are not used.
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - ``clk_fabric``
     - AHB-Lite slave outputs, all registered. ``ahb_hrdata`` is zero except
       in the last cycle of a read that completes with OKAY.
   * - ``scan_enable``
     - in
     -
     - Scan shift enable. Held at 0 in functional mode.
   * - ``test_mode``
     - in
     -
     - Test mode. Held at 0 in functional mode. When high, ``rst_core_n``
       drives the core domain directly.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     -
     - Scan chains. ``scan_out`` is low until the chains are stitched.

Resets
------

``rst_core_n`` passes through a two-stage synchronizer. The core domain
enters reset as soon as the pin falls and leaves it at the second rising edge
of ``clk_core`` after the pin rises. Inputs registered at that edge or
before it are ignored. A core reset alone has these effects.

* Every core register returns to its reset value (see the register map), the
  lanes and the delay line are emptied, and every delay-line entry counts as
  empty again. ``cand0_valid`` and ``cand1_valid`` are low during the reset.
* Table contents are undefined after a core reset. The reset clears the
  registers that drive the SRAM addresses at any moment, and if that meets a
  lane read or a table write inside the SRAM's set-up or hold window, a
  stored word can be overwritten. ``CONTROL`` resets to 0, so both lanes stay
  disabled until software has reloaded their tables and enabled them
  again.
* While the core domain is in reset, and until the fabric side has seen it
  leave reset (up to six ``clk_fabric`` cycles after the core leaves
  reset), every AHB transfer ends with ERROR. A transfer that was waiting on
  the core when the reset came also ends with ERROR. A table write that ends
  this way may have been performed once before the reset. A register write
  that ends this way is undone by the reset. No transfer is performed after
  the reset ends.
* A transfer whose access the core had finished just before the reset can
  still end with OKAY. A register that it wrote then holds its reset value.

``rst_fabric_n`` drives the fabric domain directly, so the slave can take a
transfer in the first cycle after it rises. A fabric reset alone returns the
AHB slave to idle and leaves the core domain running. Configuration
registers and tables keep their values. The reset can be of any length,
even shorter than a ``clk_fabric`` cycle. During a fabric reset
``ahb_hreadyout`` is high, ``ahb_hresp`` low and ``ahb_hrdata`` zero.

The core side sees the request fall within three ``clk_core`` cycles of the
reset's assertion. An access that it took before then is completed but
never acknowledged, and a register write still waiting for its edge is
dropped. An interrupted transfer is therefore performed at most once, and
only if the core took it within those three cycles. After the reset the
slave accepts a transfer at once but starts its access only from the fifth
``clk_fabric`` edge after the release. By then the core has finished or
dropped the interrupted access, so the new transfer never takes that
access's acknowledge or read data as its own, and its access comes after
the interrupted one.

Function
--------

Crossing framing
~~~~~~~~~~~~~~~~

A crossing starts in each registered cycle in which ``bx_start`` is high,
and its second cycle is the next one. The X map of the crossing must arrive
in the first cycle (``strip_plane`` = 0) and the Y map in the second
(``strip_plane`` = 1). A plane whose map is absent (``strip_valid`` low) or
arrives in the wrong cycle reads as having no hits. Every crossing writes its
delay-line entry in all four SRAMs, so such a plane is written as empty
slots (0xFF) and the entry never keeps the clusters of the crossing 256
earlier. Crossings are counted from 1 after each core reset.

A cycle with ``bx_start`` high is the first cycle of its crossing only, so a
crossing followed at once by another has no second cycle, and its Y plane
reads as having no hits. The pair in the candidate of a calorimeter cluster
registered in a cycle with ``bx_start`` high right after another is free.
A cycle that belongs to no crossing comes before the first ``bx_start``
after a core reset or in a pause in ``bx_start``. A map in such a cycle is
not stored, and sets ``PLANE`` if it is an X map.

The status bit ``FRAMING`` is set when, after the first ``bx_start`` since
reset, ``bx_start`` is high or low in two cycles in a row. The status bit
``PLANE`` is set when a valid map arrives in the wrong cycle for its plane.

Clusters
~~~~~~~~

A plane has 256 strips in two rows of 128. The strip coordinate is the 8-bit
value ``{row, address}``. The mask (see ``MASK``) is applied first, so a
masked strip reads as no hit. A cluster is a run of one or two hit strips
bounded by strips without a hit or by the row's end. Runs of three or more
strips are dropped. A cluster's word is ``{address[6:0], width}``, where
``address`` is the lower strip of the run and ``width`` is 0 for one strip
and 1 for two. ``8'hFF`` marks an empty slot.

Each row reports four slots in ascending address order, empty slots last.
With n clusters in a row, the slots hold all of them for n up to 4. For n
above 4 they hold the two lowest and the two highest, and the rest are lost.
For example, hits at strips 1 to 3, 6, 9 to 10, 40, 120 and 124 to 125 give
clusters at 6, 9 (two strips), 40, 120 and 124 (two strips), and the row
reports ``{6,0}``, ``{9,1}``, ``{120,0}``, ``{124,1}``.

A crossing's cluster list is 128 bits, 16 slots of 8 bits. Bits [31:0] hold
X row 0, [63:32] X row 1, [95:64] Y row 0 and [127:96] Y row 1, with the
lowest slot of each row in its low byte.

Delay line
~~~~~~~~~~

The list of every crossing is stored for pairing with calorimeter clusters
that arrive ``L`` crossings later, where ``L`` is the ``LATENCY`` register (3
to 255). The calorimeter clusters that arrive in crossing k are paired with
the list of crossing k - L. If crossing k - L did not start after the last
core reset (k - L < 1), the list is empty.

Lanes
~~~~~

Each lane takes one calorimeter cluster per cycle and gives exactly one
candidate for every cluster that it accepts, nine cycles later. A cluster
registered at edge n with ``caloN_valid`` high and lane N enabled gives
``candN_valid`` high in the cycle after edge n + 9. A cluster arriving while
its lane is disabled is ignored. The two clusters of a lane in crossing k
(registered in its first and second cycle) are both paired with the list of
crossing k - L. A cluster registered in a cycle that belongs to no crossing
still gives one candidate with its energy, but its pair is free, as is the
pair of a cluster registered in the first cycle of a crossing that follows
a crossing of one cycle (see Crossing framing).

The lane reads its road table and position table at ``caloN_position``.

.. list-table:: Road table word
   :header-rows: 1

   * - bits
     - field
   * - [7:0]
     - X window low, strip coordinate
   * - [15:8]
     - X window high, strip coordinate
   * - [23:16]
     - Y window low, strip coordinate
   * - [31:24]
     - Y window high, strip coordinate

.. list-table:: Position table word
   :header-rows: 1

   * - bits
     - field
   * - [10:0]
     - expected X centre, unsigned, in quarters of a half-strip
   * - [15:11]
     - not used
   * - [26:16]
     - expected Y centre, unsigned, in quarters of a half-strip
   * - [31:27]
     - not used

A cluster lies inside a window when ``low <= {row, address} <= high``. An
empty slot lies outside every window. The lane keeps, for each plane, the
first ``CLUSTERS_KEPT`` clusters (5 in this build) inside that plane's
window, in list order (row 0 slots 0 to 3, then row 1 slots 0 to 3).

A cluster's centre, in half-strips, is the 9-bit value
``{row, address, width}``. Every kept X cluster is paired with every kept Y
cluster, and each pair is scored as

``score = Wx * |4*cx - ex| + Wy * |4*cy - ey| + P * (width_x != width_y)``

where ``cx`` and ``cy`` are the centres, ``ex`` and ``ey`` the expected
centres from the position table, and ``Wx``, ``Wy`` and ``P`` the values of
``WEIGHTS`` and ``PENALTY``. The pair with the lowest score wins. Ties go to
the lower X index (position in the kept X list) and then to the lower Y
index. A pair is found when at least one X and one Y cluster are kept.

Each cluster uses one configuration throughout, namely the values of
``CONTROL``, ``WEIGHTS`` and ``PENALTY`` that hold in the cycle in which
the cluster is registered.

.. list-table:: Candidate word
   :header-rows: 1

   * - bits
     - field
   * - [31]
     - found, 1 when a pair was found
   * - [30:23]
     - calorimeter energy
   * - [22:14]
     - X centre of the winning pair, 0 when none was found
   * - [13:5]
     - Y centre of the winning pair, 0 when none was found
   * - [4:0]
     - score of the winning pair, saturated at 31, and 31 when none was found

Register map
------------

Every register is 32 bits wide and read and written only by word transfers.
Bits not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 14 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5053_0105
     - [31:16] 0x5053, [15:8] version 1, [7:0] ``CLUSTERS_KEPT``.
       A write gets ERROR.
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0
     - [0] lane 0 enable, [1] lane 1 enable.
   * - 0x0008
     - ``LATENCY``
     - RW
     - 3
     - [7:0] L, 3 to 255. A write of any other value to the 32-bit word gets
       ERROR and leaves the register unchanged.
   * - 0x000C
     - ``WEIGHTS``
     - RW
     - 0x11
     - [3:0] ``Wx``, [7:4] ``Wy``.
   * - 0x0010
     - ``PENALTY``
     - RW
     - 0
     - [7:0] ``P``.
   * - 0x0014
     - ``STATUS``
     - R/W1C
     - 0
     - [0] ``FRAMING``, [1] ``PLANE``. Writing 1 clears a bit. A bit that is
       set and cleared in the same cycle stays set.
   * - 0x0040 to 0x007C
     - ``MASK0`` to ``MASK15``
     - RW
     - 0
     - Word i bit b masks strip ``32*(i mod 8) + b`` of plane ``i / 8``
       (words 0 to 7 are X, 8 to 15 are Y). A 1 masks the strip.
   * - 0x2000 to 0x27FC
     - ``ROAD0``
     - RW
     - none
     - Lane 0 road table, entry ``(haddr - 0x2000) / 4``.
   * - 0x2800 to 0x2FFC
     - ``POSITION0``
     - RW
     - none
     - Lane 0 position table.
   * - 0x3000 to 0x37FC
     - ``ROAD1``
     - RW
     - none
     - Lane 1 road table.
   * - 0x3800 to 0x3FFC
     - ``POSITION1``
     - RW
     - none
     - Lane 1 position table.
   * - 0x4000 to 0x47FC
     - ``ROAD_BOTH``
     - WO
     - none
     - Writes the entry in both lanes' road tables. A read gets ERROR.
   * - 0x4800 to 0x4FFC
     - ``POSITION_BOTH``
     - WO
     - none
     - Writes the entry in both lanes' position tables. A read gets ERROR.

Tables hold random data after power-up. They keep their contents through a
fabric reset and are undefined after a core reset (see Resets), so software
reloads them before it sets the lane enables in ``CONTROL``.

AHB-Lite transfers
------------------

The slave answers IDLE and BUSY transfers, and cycles in which it is not
selected, with a zero-wait OKAY. A NONSEQ or SEQ transfer is treated alike
and ends in one of two ways.

* ERROR, with the usual two-cycle response (``ahb_hreadyout`` low and
  ``ahb_hresp`` high, then both high). A transfer gets ERROR when its address
  is unmapped or not word-aligned, when ``ahb_hsize`` is not 2 (word), when
  it writes ``ID`` or reads ``ROAD_BOTH`` or ``POSITION_BOTH``, when it writes
  ``LATENCY`` with a value outside 3 to 255, or when the core domain is in
  reset. Address and size faults, writes to ``ID`` and reads of
  ``ROAD_BOTH`` or ``POSITION_BOTH`` give ERROR in the first data-phase
  cycle. A latency value fault gives ERROR after one wait state, and a core
  reset gives it within six ``clk_fabric`` cycles of the later of the
  address phase and the reset's assertion. A transfer that gets ERROR
  changes nothing.
* OKAY, after wait states while the access crosses into the core domain and
  back. The first data-phase cycle is always a wait state. Read data appears
  on ``ahb_hrdata`` in the cycle in which ``ahb_hreadyout`` rises.

A register access takes six to eight ``clk_fabric`` cycles from its
address phase to its last data-phase cycle, counting the address-phase
cycle and every data-phase cycle, and a table access eight to ten. The
master can start the next transfer in the cycle in which one completes, and
the slave then holds it in wait states until the crossing is free, which
adds two to three cycles. A register write also waits for the crossing
boundary (see Ordering). That wait is at most one ``clk_core`` cycle
whatever ``bx_start`` does, and it is included in the times above.

Ordering
--------

Where two requests meet on one address or resource, the outcome is as below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - AHB table write and a lane read of the same entry in the same core
       cycle
     - The lane uses the new data.
   * - AHB table write and a lane read of the same entry in other cycles
     - The lane reads the table as it stands at its read, which is the edge
       after the cluster's pin register.
   * - ``MASK``, ``CONTROL``, ``WEIGHTS`` or ``PENALTY`` write against the
       crossing boundary
     - The core performs the write at the first edge n at which the
       ``bx_start`` registered at edge n - 1 was low, or those registered at
       n - 1 and n - 2 were both high. With regular framing that is the edge
       that registers the first cycle of a crossing, and the new value
       applies to that whole crossing and to every later one, and never to
       part of a crossing. When ``bx_start`` is high in two cycles in a row
       (a framing fault), a waiting write is performed at the end of the
       second of them, and then applies from that crossing's second cycle.
   * - ``LATENCY`` write under traffic
     - Performed at the same edge as above, at the start of crossing k, or
       after a framing fault at the end of crossing k's first cycle. The
       new L applies from crossing k + 1 on, whose clusters pair with the
       list of crossing k + 1 - L. Crossings before that use the old L. In
       general crossing k uses the L that holds after the edge that ends
       the first cycle of crossing k - 1, so a write in a pause applies
       from the second crossing after it.
   * - ``STATUS`` clear against a new event
     - The bit stays set.
   * - AHB access against a core reset
     - ERROR, as under Resets. A register write is never performed after the
       reset ends.
   * - AHB access against a fabric reset
     - The transfer ends with the reset. Its access is performed at most
       once, before any access of a later transfer (see Resets).
   * - Two AHB transfers in a row
     - Performed in order. The second waits until the first has completed.

Without any ``bx_start`` a register write is performed at the next edge,
since no crossing is in progress.
