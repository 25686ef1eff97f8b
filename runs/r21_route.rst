r20 and r21: the framing mends laid out, and the clock trees for the slow corner
================================================================================

Both runs start from the mended RTL of b061fea (a crossing of one cycle
writes empty Y rows at its X write, and a waiting register write goes ahead
at the end of a second ``bx_start`` cycle in a row) and go through every
stage of the flow from synthesis, with the routed ECO off
(``PSET_ECO=off``). Synthesis gave 55,788 cells (r16: 55,637), and the 30%
outline grew to 2168.90 x 1895.84 um. ``make place`` ran on 10 threads,
and the routing stage on 12 (r20) and 11 (r21). They differ only in the
clock trees.

The clock-insertion check now extracts with the kit's maximum-RC rules, as
sign-off's slow corner does. On that basis r16's tree gave 3.554 ns at the
latest ``clk_core`` sink in its own slow-corner model, against the 3.5 ns
limit, where the check's typical extraction had given 3.415 ns.

r20: fewer levels, and taps across the tables
---------------------------------------------

The tree went from 8 x 8 regions of at most 300 um to 4 x 4 regions of
540 x 471 um, so every tap sits behind four trunk inverters instead of six,
and a node drives at most four loads (8562671). On r20's placement the
latest sink fell from 3.529 to 3.180 ns on placement parasitics (the trials
are in ``flow/README.md``). The route ended clean after twelve iterations
(3,255 s), but ``make check-clock`` then read 3.857 ns on the routed
database, and the slow-corner model 3.753 ns:

.. code-block:: text

   clk_core_node_0_0_1_2     clkinv_16  in 2.022  out 2.314  slew 0.410  fanout 8
   clk_core_tap_15_238       clkbuf_16  in 2.354  out 3.174  slew 0.616  fanout 7  at (424, 938)
   u_lane1/u_table_gate...   sdlclkp_4  in 3.269  out 3.868  (gate at (435, 492))

Tap groups of twelve leaf drivers were no longer bounded by the small
regions. ``clk_core_tap_15`` took gates on both sides of lane 1's tables,
455 um apart, and sat at their north side, since taps stay off the macros.
Its slew split then gave one gate a copy 446 um away over signal-layer
wire. About 60 sinks behind such taps came after 3.5 ns, while the rest
ended by 3.3 ns. r20's sign-off timing was not run. OpenSTA on its max-RC
SPEF gave setup at ss in func of -0.254 ns (11 endpoints) and a trunk share
of 89.7% of 22,995 um on met4 and met5.

r21: compact taps, one leg per quarter input, and a stem end
------------------------------------------------------------

Three changes went into a275080, each tried on r20's placement.

* Taps serve leaf drivers within 300 um (half perimeter). The farthest load
  of any tap is then 212 um away, against 578 um.
* Each input of a quarter's subtree (its node and the node's copies) gets
  a leg inverter of its own beside the top node. One inverter driving three
  1 mm legs had 0.55 ns of slew, over the SDC's 0.45 ns cap on clock slew.
  The legs are the top node's loads like any other, so the top node gets
  copies.
* A ``clkbuf_16`` at the top point (``clk_core_stem_end``) drives the top
  node and its copies. Driven over the 1 mm stem from the port buffer,
  three of them left it 0.52 ns of slew.

On placement parasitics the latest sink came at 3.301 ns, 0.55 ns after the
earliest, with no clock driver above 0.33 ns of slew. The tree has 58 trunk
inverters and 137 taps. After the tree's repair (412 hold buffers), setup
at ss was +0.905 ns and hold +0.114 ns. The global route left 242 tracks of
overflow by the congestion report (r16: 258), and the detailed route ended
with no marker after twelve iterations (2,660 s; the stage 2,949 s).

.. list-table::
   :header-rows: 1

   * - figure at the slow corner
     - r16
     - r20
     - r21
   * - latest ``clk_core`` sink, ``make check-clock`` (max RC)
     - 3.415 ns (typical RC)
     - 3.857 ns
     - 3.457 ns
   * - ``clk_core`` insertion in the slow-corner model
     - 2.172 to 3.554 ns
     - 1.950 to 3.753 ns
     - 2.281 to 3.349 ns
   * - earliest to latest sink
     -
     -
     - 0.680 ns
   * - trunk wire on met4 and met5
     - 88.0% of 36.5 mm
     - 89.7% of 23.0 mm
     - 89.5% of 33.9 mm
   * - setup in func
     - -0.436 ns
     - -0.254 ns (OpenSTA, not sign-off)
     - -1.902 ns

The whole sign-off run on r21 (``signoff run signoff/pset.toml -j 11
--record``, beside the design checks) ended in SIGNOFF OPEN: 25 checks
passed, and antenna, slack, clocks, electrical and goals are open, each on
its pending row. DRC (236 KLayout rules), LVS (198,157 instances, 68,280
nets), routing, IR drop (0.072%), the bench (twelve runs, fifteen
scenarios), coverage (99.32% of lines, 99.11% of branches) and the mutants
(28 of 30, 20 of 20 in control) passed.

.. code-block:: text

   setup/func/ss_100C_1v60   -1.9024 ns, u_lane0/road_word[28] to u_lane0/u_window/kept_y[2]; 105 of 11517 endpoints
   setup/shift/ss_100C_1v60  -0.076382 ns, u_cdc.core_address[12] to u_cdc.fabric_read_data[30]
   hold/func/ff_n40C_1v95    +0.075665 ns
   slew/func/ss_100C_1v60    3349 pins over; worst u_lane0/u_window/_2445_/A 3.715 ns
   antenna                   189 nets
   clocks slew/tt            158.37 ps, 8 of 5033 pins over
   port_skew/ss/clk_core     0.19911 ns, 0 of 387 over

The setup miss is one net. ``u_lane0/u_window/place10570`` (``buf_2``)
drives ``road_word`` bits into the window compares, and its net carries
eight antenna diodes that the routing stage added on the global route.
In r21 it was routed with about 920 um on met4 and as much on met1 (0.470
pF, 3.56 ns of slew), where r20 routed the same placement with 308 um. 97
of the 105 failing endpoints start at ``u_lane0/road_word``. The routed ECO
would repair it, but it is off and did not run.

``make -k design-checks CHAINS_EXPECTED=1`` on r21: scan (16 chains, 5,033
flops shifted through), reset, the clock insertion (3.457 ns) and the
timing exceptions of both modes pass, and the trunk share fails (89.5%,
with 11 signal or leaf nets above met4). The ``seen_low`` and ``abandoned``
proofs failed at first, because the miter left ``pset_config``'s new
``previous_start`` input unconnected. With it shared by both copies
(2c04f1c) both proofs hold, and every broken control still fails.

What r21 leaves
---------------

* Setup at ss in func misses by 1.902 ns on one net routed round the
  window logic, and in shift by 0.076 ns on the crossing's read data.
* 189 antenna nets, 3,349 pins over the slew limit and 118 over their
  capacitance limit at ss, and the clock-pin slew at tt (158 ps), with the
  routed ECO off.
* The trunk share (89.5%) and the die area (4.112 mm2) stay misses.
* The clock-insertion margin is 43 ps on the check's extraction. The
  comments in ``cts.tcl`` still give the trial figures of r20's placement.
