r03: first full pass, stopped at global route
==============================================

The stages after placement were added and run with the scripts of commit
e4bf16f: scan stitching, the clock trees with timing repair, and global
routing. The global route ran on an earlier version of the clock-tree
script, as noted below, and was not repeated. Global routing ended with
overflow, so detailed routing, antenna repair, fill and the GDS were not
run, and the whole sign-off run could not start. Eight threads throughout.

Scan
----

.. code-block:: text

   scan stitching took 2 s
   check: 126 items, 0 failed        (make check CHAINS_EXPECTED=1 on placed.odb)

Chains 0 to 14 hold the ``clk_core`` flops, 326 or 327 each. Chain 15 holds
the 136 ``clk_fabric`` flops. The five synchronizers were found by structure,
and each first stage is followed by its own second stage, so no chain ends
on a first stage. ``scan_enable`` reaches 5,075 pins through a tree of 584
buffers. After this run the tree's nets were renamed apart from their
buffers, since a netlist written with equal instance and net names does not
compile in Icarus. Nothing else in the stage changed.

Clock trees and repair
----------------------

From ``build/pset/logs/cts.log`` and ``clock_report.log`` of the last tree
built (one corner loaded per report).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - ``clk_core`` arrivals at ss
     - 1.63 to 5.22 ns
     - insertion at most 3.5 ns
   * - ``clk_core`` setup skew at ss
     - 3.25 ns
     -
   * - clock-pin slew at tt
     - 200 of 5,091 pins over, worst 0.53 ns
     - 0.15 ns
   * - setup at ss after repair
     - WNS -0.159 ns, TNS -0.274 ns
     - 0
   * - hold at ff (one corner loaded)
     - -0.015 ns
     - 0

The tree is too deep. A register behind a clock gate sits below about eight
``clkbuf_16`` stages of 0.4 to 0.7 ns each at ss, and the builder treated the
47 clock gates as macros and held them back to the register leaves. The
delay buffers that it put in front of the gates were removed, the gates were
upsized to ``sdlclkp_4``, and each clock port got a buffer (the port's
``buf_2`` driver cost 1.3 ns), which brought the spread down but not under
the limit. The clock-pin slew misses sit on the last stages into large
register groups.

Global route
------------

This ran on the first tree of the pass, before the changes above.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            193676        222212          114.73%             9 /  2 / 65017
   met2            197672        235355          119.06%             2 /  9 / 65940
   met3            169939        137423           80.87%             9 /  1 / 12431
   met4            107876         72509           67.22%             1 /  6 / 9170
   met5            124707         13492           10.82%             5 /  1 / 2296
   Total           793870        680991           85.78%            26 / 19 / 154854
   [INFO GRT-0303] Global routing runtime = 00:27:44
   worst slack max -3.438

.. image:: r03_congestion.png

The picture shows the overflowing gcells (red) over the L (blue) and the
SRAMs (grey). The script that drew it was not kept, so it cannot be drawn
again from this commit. From r04 on, ``make congestion-picture`` draws such
pictures. Of the 34,000 overflowing tracks that the router listed,
9,500 lie inside the notch, 18,300 over SRAMs, whose obstructions cover
met1 to met4, 3,300 within 30 um of an SRAM and only 3,000 in the open core.
The router cannot carry the traffic between the west column and the
south-east arm through the channels between the macros, so it spills over
the macros and across the notch. A trial at a 36% starting utilization
still left 61,000 overflowing tracks at 55% average usage, which confirms
that the cause is the arrangement and not the density. Wire length grew
from 5.0 m to 6.6 m in the detours, which cost the 3.4 ns of setup.

Next
----

The floorplan has to change before placement. The list path from the delay
line to both lanes and the strip path from the notch corner must not have to
cross long macro rows, the channel mouths need soft placement blockages, the
notch's inner corner needs more room, and the tables and delay SRAMs need
wider gaps where they face each other. The clock tree needs fewer levels
above the gates (a tree built from the gates' own branches, or gates placed
nearer the root), and its last stage needs smaller clusters for the 150 ps
slew limit.

Not run: detailed routing, antenna repair, fill, GDS, the trunk-layer
figure, the whole sign-off run in both modes, DRC, LVS, IR drop and power.
