r13: the capped pass with the trunk's combs kept off the SRAMs
==============================================================

r13 repeats r12's capped pass with the routing stage of 952490a, which
draws a trunk comb only where no met4 leg crosses an SRAM. Everything up to
the trees is r12's database (RTL 818909b, 30% outline). The route ran as
``make route PSET_ROUTE_OVERFLOW=allow PSET_ROUTE_ITERATIONS=7`` on 11
threads (eight detailed-route iterations, no antenna repair), followed by
``make gds``, ``make handoff``, ``make handoff-views``, ``signoff run
signoff/pset.toml -j 12 --record`` (12 minutes) and ``make -k design-checks
CHAINS_EXPECTED=1``. The uncapped stage was not run with this change.

Route
-----

The global route is r12's (2,375 tracks in the router's total, 202 by its
congestion report). 74 trunk nets were drawn as combs, and 9 kept the
global route's guides.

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
   * - r12
     - 48,114
     - 25,228
     - 22,885
     - 7,744
     - 3,792
     - 2,412
     - 2,030
     - 1,864
   * - r13
     - 47,866
     - 23,761
     - 21,920
     - 6,560
     - 2,614
     - 1,369
     - 913
     - 782

Of r13's 782 markers (632 shorts, 150 spacing; 532 on met1), 12 involve
trunk nets (r12: 906), and 367 lie in the 200 um square at x = 1,000 to
1,200 and y = 400 to 600, where the lane column meets the mouth of the
delay SRAMs' read channel. The next groups are in the south band under
the delay SRAMs (72 and 53 in the squares at x = 1,400 and 1,200).

Sign-off
--------

SIGNOFF OPEN, 22 passed; open: routing, antenna, drc, lvs, slack, clocks,
electrical and goals, each with its row in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - r12
     - r13
   * - setup at ss, func
     - -0.393 ns, 24 endpoints, TNS -3.253 ns
     - -0.425 ns, 34 of 11,484 endpoints, TNS -3.949 ns, the same path
       from lane 1's position table into its read-word register (estimate)
   * - setup at ss, shift
     - +0.107 ns
     - +0.131 ns
   * - hold at ss, tt, ff
     - +0.432, +0.143, +0.045 ns
     - +0.433, +0.169, +0.066 ns
   * - port-register skew at ss (limit 0.5 ns)
     - 0.585 ns, 3 of 385 over
     - 0.578 ns, 3 of 385 over
   * - clock-pin slew at tt (limit 150 ps)
     - 133 ps
     - 134.8 ps
   * - sign-off routing violations
     - 1,831
     - 762 (426 met1 shorts, 102 met2, 97 met1 spacing)
   * - DRC markers
     - 1,128 in 10 rules
     - 642 in 8 rules (m1.2 601, m1.7 10, m2.2 10, m3.2 8, m4.2 6, m5.2 4)
   * - LVS
     - 26 shorts, 7,517 wires at the SRAMs' edges
     - 25 shorts, 4,403 wires at the SRAMs' edges (2,564 on the 1 kB
       macros, 1,839 on the 2 kB ones)
   * - nets over the antenna ratio
     - 867
     - 882 (antennas not repaired in the capped pass)
   * - slew and capacitance at ss
     - 793 and 81 pins over
     - 804 and 84 pins over
   * - power and static IR drop (estimates)
     - 134.4 mW, 0.07%
     - 134.8 mW, 0.072% (1.29 mV)
   * - wire length
     - 3.128 m
     - 3.132 m

The wires at the 2 kB tables' edges fell from 4,860 to 1,839 with the
trunk's legs off the tables. The 2,564 on the 1 kB delay SRAMs hardly
changed and start at the same points as r12's (x = 1,519.87 to 1,522.76,
y = 618.29, inside the upper-left delay SRAM, ``u_sram_y0``). The first of
them was traced in the routed DEF: ``net11648``, from the input buffer of a
south-edge port to a wire buffer of lane 0, runs on met1 from x = 1,511.10
to 1,559.40 at y = 618.29, 61 um above the lower edge of that SRAM and inside its met1 obstruction,
and the detailed router reports 30 shorts between it and the macro. In
all, 340 of r13's 782 markers are shorts between 15 signal nets and the
SRAMs (207 on met1), led by ``u_delay_line/_296_`` (47), ``net11642`` and
``net11562`` (32 each) and ``net11648`` (30). These nets' guides cross the
macros, as the trunk's did in r12, and the detailed router follows them
into the obstructions. The other nets behind the 2,564 and 1,839 faults
were not traced one by one.

Design checks on r13's database: scan shift, reset, the mutant proofs and
the timing exceptions pass, each with its broken copy failing. ``make
check-clock`` fails at 3.585 ns at the latest ``clk_core`` sink (lane 0's
selection) against 3.5 ns, with the earliest at 2.503 ns and a mean of
3.166 ns. ``make check-trunk`` fails at 82.3% of 41.6 mm on met4 and met5
(r12: 73.3% of 38.1 mm), with 4.6 mm on met3, 2.1 mm on met2 and 0.7 mm on
met1, and 3 nets with wire above met4; all 81 trunk nets carry the double
rule. The hand-off views were rebuilt and checked; the LEF is unchanged,
and the model gives ``clk_core`` 2.183 to 3.718 ns and ``clk_fabric``
0.753 to 0.969 ns of insertion delay (rising, ss with the derates).

``r13_routed.png`` is the routed layout.

What r13 leaves
---------------

* The route is still capped and dirty, so the ECO stage passed it on and
  the slew, capacitance and setup misses are unrepaired. Whether the
  uncapped stage converges with the combs kept off the SRAMs is not known.
* Nearly half of the markers left sit at the mouth of the delay SRAMs'
  read channel, among lane 1's scoring logic.
* The nine trunk nets without a clear comb track put 4.6 mm on met3, and
  the insertion delay misses by 0.085 ns.
* 340 markers are signal nets routed through the SRAMs along guides that
  cross them; the guides need the same treatment as those that entered
  the notch.
