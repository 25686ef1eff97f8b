r08: routed pass on the r07 floorplan
=====================================

The frozen RTL of commit 818909b went through the flow of commit 7b5f64e:
the floorplan of r07's candidate h at a 38% start, timing-driven global
placement, scan stitching, repair, the trees of r06's tree stage, global
routing, and detailed routing with met5 kept for the trunks. The global
route still overflowed after the trees, so the route went on with
``PSET_ROUTE_OVERFLOW=allow`` and ``PSET_ROUTE_ITERATIONS=3`` (four
iterations of the detailed router), and the ECO stage passed the dirty
database on unchanged. Eight threads up to the trees, twelve for routing.
``signoff run`` then ran whole on the database and its GDS.

Commit f8cca89, made after this run, cuts the rows under the list
channel's blockage instead of removing their taps, since sign-off's tap
check counts the untapped rows there (CI on 27c992d). r08's database still
has those rows.

Placement and trees
-------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - note
   * - placement and repair
     - +1.212
     - 0
     - -0.308 (before the trees)
     - 2,370,835 um2 with the SRAMs, 62% of the core
   * - trees, repair and legalization
     - +0.476
     - 0
     - +0.108
     - 1,502 hold buffers
   * - global route, router's estimate
     - -2.107
     - -66.9
     - -0.080
     - 8,719 tracks of overflow

All at the slow corner in the flow's two-corner session. The trees are
r06's: clock arrivals at the slow corner run from 3.09 to 4.84 ns after repair, so the
insertion limit of 3.5 ns is missed again, and their spread brought 1,502
hold buffers.

Global route
------------

Before the trees this floorplan overflowed by 2,321 tracks (r07). After
scan, repair and the trees it overflows by 8,719::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            276860        158681           57.31%             4 /  1 / 5473
    met2            270293        164409           60.83%             1 /  2 / 630
    met3            223312         94622           42.37%             3 /  0 / 1605
    met4            192221         78971           41.08%             1 /  1 / 100
    met5            130905          8136            6.22%             8 /  1 / 911
    Total          1093591        504819           46.16%            17 /  5 / 8719

The overflow sits in the tables' 50 um read channels and in the channel
between the lanes, where the capture registers' clock leaves and the hold
buffers join the data pins, and in the delay SRAMs' capture bands. Wider
read and table channels (70 and 60 um, trial i38) made it worse, at 15,419,
because they take the height from the lane column, and a 37% start with
65 and 55 um channels (j37) gave 12,691. The same settings at 36% (k36)
gave 4,082, and a lower placement density (0.52, m38) 38,222. These trials
ran the whole flow to the trees on 3 threads and are not committed.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
   * - 0
     - 127,992
   * - 1
     - 82,275
   * - 2
     - 76,464
   * - 3
     - 47,243

The last report, by layer::

    Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4   via4   met5
    Cut Spacing         24      0      8      0     10      0      1      0     12      0
    Metal Spacing        0   6707      0   2871      0   1187      0    526      0    151
    Min Hole             0     13      0      2      0      0      0      0      0      0
    Short                0  23712     10   8126      6   2524      3   1084     18    243

The router drew 3.62 m of wire, 10.4 mm of it on met5, which is the
trunks' (r06: 623 mm of signal wire there). No wire enters the notch. The
route took 60 minutes on 12 threads, after 2 minutes of global routing.

Whole sign-off run
------------------

``signoff run signoff/pset.toml -j 12 --record`` ran whole on r08 in 27
minutes and ended in SIGNOFF OPEN: 23 checks passed, and routing, antenna,
drc, lvs, slack, clocks and electrical are open, each with its row in
``signoff/pending``. The record check wrote the new figures to
``signoff.csv``. The hand-off views were rebuilt from r08 first, so the
rebuilt check compared them with the committed ones and passed.

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r08
   * - setup at ss, func
     - -9.428 ns, 879 endpoints
     - -4.499 ns, 394 of 10,650
   * - setup at ss, shift
     - -2.437 ns
     - -2.459 ns, 16 endpoints
   * - hold at ss, tt, ff
     - -0.067, -0.076, -0.046 ns
     - -0.270, -0.265, -0.185 ns
   * - slew and capacitance at ss
     - 4,216 and 202 pins
     - 1,476 and 135 pins
   * - clock-pin slew at tt
     - 725 ps, 500 pins over
     - 1,141 ps, 198 pins over
   * - port-register skew at ss
     - 1.20 ns
     - 1.10 ns
   * - router markers (sign-off's count)
     - 2,485,550 (router)
     - 18,395, of which 12,702 shorts
   * - DRC markers
     - 190,224, 28 rules
     - 10,999, 20 rules
   * - LVS
     - 1,072 shorts
     - 940 shorts, 21,412 wires touching the SRAMs' inner met1
   * - antenna nets
     - 1,907
     - 979
   * - signal wire on met5
     - 623 mm
     - 65 nets with wires above met4
   * - IR drop, power
     - 0.07%, 136.1 mW
     - 0.071%, 133.3 mW
   * - die area
     - 3.903 mm2
     - 3.860 mm2 (goal 3.903 mm2)

The worst setup path runs inside lane 0's selection, from ``finalist`` to
``cand_word``, and the worst hold path from ``narrowed_centre_x`` to
``finalist``, both in lane 0's part of the column where the route is
densest. The shift-mode setup miss is the handshake's held address into the
fabric's read-data register, which is timed in shift mode. IR drop is still
fed over every met5 pin shape, so it shows little.

The design checks ran on the routed database: the scan flush passes for all
16 chains (15 of 326 or 327 flops and the fabric chain of 141), the reset
check and the mutant proofs pass, the clock check reads 5.479 ns at the
latest sink against 3.5 ns, and the trunk check 42.5% of 90.1 mm of trunk
wire on met4 and met5 against 95%, with all 193 trunk nets under their rule
and 60.0 mm of trunk wire on met2. Each negative test failed as expected.

After r08
---------

Commit ad3d3c5 replaces the tree stage (leaf clusters with their own gate
copies, regional taps and an inverter H-tree trunk). A scratch run of the
committed flow of that commit (floorplan of f8cca89, 7 threads, through the
trees and global route only) gave:

.. list-table::
   :header-rows: 1

   * - figure
     - r08 (earlier trees)
     - scratch run, new trees
   * - latest clock arrival at ss, placement parasitics
     - 4.84 ns
     - 3.528 ns
   * - spread of the clock arrivals
     - 1.75 ns
     - 0.76 ns
   * - hold buffers
     - 1,502
     - 412
   * - setup and hold WNS after the tree stage
     - +0.476, +0.108 ns
     - +0.545, +0.114 ns
   * - global route overflow after the trees
     - 8,719 tracks
     - 6,467 tracks
   * - setup WNS at global route (router's estimate)
     - -2.107 ns
     - -0.515 ns

The remaining overflow lies in lane 0's read channel, along the south band
under the tables, in lane 1's read channel and at the finders' band. It is
not routed yet.

What follows
------------

The floorplan still overflows after the trees, in the tables' read
channels and between the lanes, and widening those channels takes the
height from the lane column and made it worse (i38). The new trees took a
quarter of the overflow away. The lower delay SRAMs' write faces (R20) and
lane 0's traffic through lane 1's column (R19) are the next arrangement
changes, and the clock root at the notch's inner corner would bring the
insertion within 3.5 ns. The ECO stage has not yet run on a clean route.
