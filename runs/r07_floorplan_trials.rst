r07 floorplan trials at global route
====================================

Run r06 showed that the block does not route at the 45% outline. These
trials looked for the cause in the floorplan and the placer's settings, and
judged each candidate at global route after global placement, before scan
stitching, repair and the clock trees. Every trial used the frozen netlist
(RTL 818909b), the flow's own floorplan, power grid and global placement
scripts with one setting changed at a time, and the routing stage's global
route settings (15 congestion iterations), on 4 threads.

Placement mode
--------------

Routability-driven placement inflates cells and spreads them over every free
site, and in r06 it gave the worst overflow. Global placement is now
timing-driven only. At the r06 arrangement that gives 64,034 overflowing
tracks at 45% (r06: 76,299 with both modes) and 10,842 at 38% (r06:
46,717 with routability mode alone).

Where the overflow sits
-----------------------

At 45% the free area is full. The router's own report puts most of the
overflow over the SRAMs and the notch, where it sends the nets that the
channels can no longer take::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            232471        185981           80.00%             5 /  2 / 25972
    met2            235665        197218           83.69%             2 /  6 / 28745
    met3            191156        104897           54.88%             5 /  1 / 6583
    met4            167592         79113           47.21%             1 /  3 / 2734
    Total           951615        567209           59.60%            13 / 12 / 64034

Widening the bands at the die edges and in the south-east arm at the cost
of the lane column made it worse (candidate b), and narrowing the read and
table channels to give the column their width made it better (c, d). The
lane column, where both lanes' logic sits, is the bottleneck, and every
micron taken from the channels between the tables helps it. With the column
wider, the hot spots move to the inner corner, where the strip pins, the
mask and both finders meet, and to the mouth of the delay SRAMs' read
channel, where the cluster lists leave for both lanes.

The candidates below change these settings of ``flow/scripts/settings.tcl``
(r06 values in the first row). Candidate e also turns the tables east to
west (MY and R180), so that their read-address face looks at the
calorimeter pins and their port-0 control face at the logic column.
Candidate g adds a placement blockage over the middle of the delay read
channel, leaving a 40 um band of rows at each read face for the capture
registers.

.. list-table::
   :header-rows: 1

   * - candidate
     - bands (west, north, south, front) um
     - channels (read, table, delay) um
     - other
   * - a (r06)
     - 30.5, 30.5, 60, 60
     - 80, 80, 80
     -
   * - b
     - 45, 50, 60, 120
     - 80, 80, 80
     -
   * - c
     - 30.5, 30.5, 40, 40
     - 60, 60, 60
     -
   * - d
     - 30.5, 30.5, 30.5, 30.5
     - 50, 50, 50
     -
   * - e
     - 30.5, 30.5, 30.5, 30.5
     - 50, 50, 90
     - tables MY and R180
   * - f
     - 30.5, 30.5, 30.5, 140
     - 50, 50, 90
     - as e
   * - g
     - 30.5, 30.5, 30.5, 140
     - 50, 50, 130
     - as e, blockage in the delay read channel
   * - h
     - 30.5, 30.5, 38, 115
     - 50, 50, 120
     - as g

Overflowing tracks after global placement, before scan and the trees:

.. list-table::
   :header-rows: 1

   * - candidate
     - 45%
     - 42%
     - 40%
     - 38%
     - 36%
   * - a
     - 64,034
     -
     - 22,185
     - 10,842
     - 7,500
   * - b
     - 78,663
     -
     - 26,549
     - 15,723
     -
   * - c
     -
     -
     - 11,594
     - 6,550
     -
   * - d
     - 39,913
     -
     - 8,080
     - 4,830
     -
   * - e
     - 36,266
     - 16,328
     - 8,092
     -
     -
   * - f
     - 37,690
     - 11,972
     - 5,873
     -
     -
   * - g
     -
     -
     - 12,151
     - 1,801
     - 1,551
   * - h
     -
     -
     - 6,444
     - 2,321
     -

At 45% the best arrangement (e) still overflows by 36,266 tracks before
any scan net, repair buffer or clock wire is added, with the lane column at
276 um. Doubling the met4 strap pitch of the power grid (trial p45, on a's
placement) raised the routing resource by 3.5% and took the overflow only
from 64,034 to 61,872, so the grid was left as it is. Fifty congestion
iterations in place of 15 gave 4,940 for 4,830 at d38, so the router's
effort is not the limit either.

Outline
-------

Candidate g at 38% failed two items of the project check: its south band
of 30.5 um left three SRAMs 25.7 to 27.3 um from the core edge once their
top edges were snapped to the 6.9 um grid, and its notch was only 788.8 um
tall. Candidate h widens the south band to 38 um and gives the front band
and the delay read channel back 25 and 10 um, which brings the notch to
821.44 um. It passes the check and overflows by 2,321 tracks at 38%, and it
is what the flow now builds.

.. list-table::
   :header-rows: 1

   * - candidate
     - die (um)
     - notch (um)
     - lane column (um)
   * - a45
     - 1941.66 x 2010.08
     - 1000.04 x 1009.12
     - 207.0
   * - e45
     - 2010.66 x 1890.40
     - 1000.04 x 908.48
     - 276.0
   * - g38
     - 2024.46 x 1890.40
     - 1000.04 x 788.80
     - 289.8
   * - h38
     - 2035.96 x 1895.84
     - 1000.04 x 821.44
     - 301.3

The h38 bounding box (3.860 mm2) stays within the die-area goal of
3.903 mm2, and its notch is 21% of the bounding box.

Pictures: ``r07_a45_congestion.png``, ``r07_e45_congestion.png`` and
``r07_g38_congestion.png`` (cells by unit, SRAMs grey, overflowing gcells
red).

Not run
-------

Each trial stops at global route, with one placement each and no scan,
repair or trees, so the figures rank arrangements and do not predict the
final overflow. Only arrangements of the r06 topology were tried: lanes in
the west column with their tables stacked at the west edge, and the delay
SRAMs in the south-east arm. An arrangement with the lanes side by side
along the south edge, and an RTL change in the lanes that cuts their
routing demand, were not tried.
