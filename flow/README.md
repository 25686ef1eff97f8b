# pset implementation flow

The block is synthesised in OpenROAD-flow-scripts and then taken through our own OpenROAD stages, each a plain Tcl script that reads one database and writes the next. Everything lands under `build/`, which may be a link to a scratch disk.

| make target | script | output |
|---|---|---|
| `synth` | ORFS with `flow/config.mk` | `build/orfs/results/sky130hd/pset/base/1_synth.odb`, copied netlist `build/pset/synth/1_synth.v` |
| `floorplan` | `scripts/floorplan.tcl`, `scripts/pdn.tcl` | `build/pset/floorplan.odb` |
| `gplace` | `scripts/global_place.tcl` | `build/pset/gplaced.odb` |
| `scan` | `scripts/scan.tcl` | `build/pset/scanned.odb` |
| `place` | `scripts/place.tcl` | `build/pset/placed.odb`, timing reports in `build/pset/reports/` |
| `cts` | `scripts/cts.tcl` | `build/pset/cts.odb` |
| `route` | `scripts/route.tcl` | `build/pset/final/5_2_route.odb`, global route in `build/pset/final/5_1_grt.odb` |
| `repair` | `scripts/extract.tcl`, then `scripts/eco.tcl` and `scripts/eco_route.tcl` | `build/pset/final/5_3_unrouted.odb`, then `5_3_repaired.odb` |
| `eco` | `scripts/antenna.tcl`, after `repair` | `build/pset/final/6_final.odb` and `6_final.def` |
| `gds` | KLayout with `scripts/pin_drawing.py` | `build/pset/final/6_final.gds` |
| `check` | `scripts/check.tcl` | pass or fail per item, on `CHECK_DB` (default `placed.odb`) |
| `check-broken` | `scripts/break.tcl`, then the check | passes only if the check rejects a broken copy |
| `ci-flow` | all of the above through global placement, then both checks | |

A stage runs again only when the content of its inputs changes. Each one keeps a stamp with a hash of its input files and settings, so touching a file does nothing. Runs use 8 threads unless `NUM_CORES` says otherwise. `CHAINS_EXPECTED=1` makes unstitched scan chains a failure of the check.

Before synthesis the Makefile writes run-time copies of the SRAM views into `build/macros/`: the LEF gets `ANTENNAGATEAREA 0.06` on every input pin and the Liberty loses the 0.04 ns input slew limit.

## Floorplan

The die is an L polygon, with the link receiver's notch in the north-east corner. The outline is sized from the synthesised cell area, so that cells take a set share (`util_target`) of the core that is left once the notch and the SRAMs with their 10 um halos are taken out. The requirement is 45%, which does not route (r07, r11). At 38% the global route still overflowed by about 14,000 tracks after the trees, so the flow starts at 30% (r11), and the project check lists the miss as pending. The bounding box is then 5.4% over the die-area goal, which `signoff/pending` also lists. The column height follows from the four lane tables stacked on the west edge with their channels, the notch height from the delay SRAMs and the finders' band in the south-east arm, and the width from the area. The die and notch rows below are r21's; the other rows were read on r16's netlist, whose cell area was within 0.1% of r21's.

| item | value |
|---|---|
| die | 2168.90 x 1895.84 um (4.112 mm2, r21), L area 3.290 mm2 |
| notch | 1000.04 x 821.44 um, inner corner at (1168.86, 1074.40) |
| SRAMs with halos | 2.062 mm2 |
| area left for cells | 1.182 mm2 |
| utilization at the floorplan | 30.0% |
| lane column | 433 um wide |

The bands and channels are set in `scripts/settings.tcl` and derived in `doc/plan.rst`: 38 um at the south edge, 30.5 um at the west and north edges, 50 um for the tables' read channels and the channel between the lanes, 120 um for the delay SRAMs' read channel and 115 um for the finders' band under the notch. The middle of the delay read channel is a placement blockage, with a 40 um band of rows left at each read face, and the taps under it are removed.

The SRAMs are found by data flow rather than by name. The tables that `calo0_position` reaches are lane 0's and go in the north half of the west column, and `calo1_position`'s go in the south half. The tables are mirrored east to west (MY below, R180 above), so that in each pair their read faces (`dout1`, `clk1`) look into one channel of rows and their read-address faces look at the calorimeter pins on the west edge. The four 1 kB SRAMs that the strip map reaches form the delay line in the south-east arm, the lower row in R0 and the upper row mirrored (MX), with all four read faces in one channel. The calorimeter pins sit on the west edge in their lane's read channel, and the candidate pins on the south edge at the foot of the logic column. Each SRAM face that carries pins lies just past a boundary of the global route's 6.9 um gcells, 0.8 um above one for a face that looks up and 0.8 um below one for a face that looks down. The turned delay SRAMs have busy pins on both faces and leave 4.8 um of free gcell at each. Strip row 0 and the framing inputs enter on the notch's south edge and row 1 on its west edge, all within 400 um of the inner corner.

The power grid has met1 rails, met4 straps at 27.14 um and met5 straps at 27.2 um, and none of it enters the notch. The SRAMs' vccd1 and vssd1 rings are joined to the met5 straps that cross them.

## Constraints

`constraints/pset_func.sdc` and `constraints/pset_shift.sdc` set each mode's clocks and case analysis, then source `pset_common.sdc` (uncertainty, drivers and loads, derates, transition limits and the exceptions) and `pset_ports.sdc` (port budgets against the mean clock arrival). The functional ports keep their budgets in shift, and the scan ports have one in func, because the scan flops' D and SCD checks do not depend on SCE in the kit's Liberty.

## Scan

`scan_replace` runs in the floorplan stage and leaves SCE and SCD open. The chains are stitched after global placement, so that `ci-flow` still checks the unstitched database, and before repair and legalization, which then buffer the new nets like any other.

Each flop's domain is found by tracing its clock pin back through buffers and clock gates to `clk_core` or `clk_fabric`. The flops of a domain are ordered along a Hilbert curve over the die, so that neighbours in a chain are neighbours on the die. The core's curve is cut into chains 0 to 14 of nearly equal length, and the fabric domain's 136 flops form chain 15.

| chain | domain | flops |
|---|---|---|
| 0 to 14 | `clk_core` | 326 or 327 each (4,892 in all) |
| 15 | `clk_fabric` | 136 |

A synchronizer's first stage is a flop whose D comes from the other domain or from a constant (the reset synchronizer), or the first of two flops inside one `*_sync` instance. It is always followed in its chain by its own second stage, so no chain ends on it. The `scan_out` ports are tied low in the RTL: the stitching takes the buffer behind each one off its tie cell, drives it from the chain's last Q and removes the tie cell once nothing else uses it.

The scan_enable net gets its own buffer tree, since `repair_design` made no progress in 15 minutes on a net with all 5,000 enables. Its leaves are clusters of at most 16 SCE pins from recursive bisection, each driven by a buf_8 at the cluster's centre, with buf_8 and buf_12 levels above them (584 buffers for 5,075 pins, clock gates included). With buf_4 leaves of 24 pins the enables saw about 1 ns of slew at the slow corner. `make check CHAINS_EXPECTED=1` then passes on `placed.odb`. The check follows a chain through the buffers that repair puts on its nets.

## Placement

`scripts/place.tcl` first gives each load of a tie cell a `conb_1` of its own beside it (`repair_tie_fanout`), then buffers the ports, repairs slew and capacitance and then setup on placement parasitics, and legalizes. Synthesis leaves one tie cell for each constant of a module: in r22 one `conb_1` drove the tie-high inputs of the four delay-SRAM wrappers over 1,484 um (`u_delay_line/_323_`), with 12 antenna diodes, and that net held most of the markers of the ECO's antenna rounds. In r23 the 10 tie cells became 38.

## Clock trees

`cts.tcl` builds the `clk_core` tree by hand, in three layers, and `clk_fabric`'s as one level of leaf buffers.

- Leaf clusters. The registers behind each clock gate are split into clusters of at most 8 within 100 um, and each cluster gets its own copy of the gate (`sdlclkp_4`) beside it, with the gate's enable and the test enable of its own branch of the scan-enable tree. The original gates keep their first cluster, and no gate is removed or bypassed. Free registers get a `clkbuf_8` per cluster of at most 12, and each SRAM clock pin a `clkbuf_4` of its own, so that every sink sits one cell below a tap.
- Regions and taps. The core's bounding box is halved across its longer side, an even number of times, until no region is wider than 560 um (4 x 4 regions of 540 x 471 um), and a `clkbuf_16` tap drives up to 12 leaf drivers of its region.
- Trunk. A binary H-tree of `clkinv_16` runs from the core's centre to the taps, with the same number of inverters on every path. A node whose centre falls in the notch goes to the nearest point of its own region in the core, each node's y goes to the middle of a met5 strap gap where rows allow, and the legs' inverters sit beside their node. A node drives at most four loads: over that, its loads are bisected by place and each further part gets a copy of the node's inverter at its own centre, driven in parallel by the parent. The last node over lane 0's selection logic drove 17 taps at build (20 after the slew splits, 0.42 pF), and its 0.41 ns slew made it and its taps the slowest stage; with copies for more than ten loads the latest sink fell from 3.614 to 3.511 ns at the slow corner on placement parasitics. The `clk_core` port buffer drives the stem from the south edge to the top node. The trunk nets get the `clock_trunk` rule of double width and spacing on met4 and met5 at routing.
- Port registers. Sign-off holds the registers on port paths within 0.5 ns of the mean clock arrival at all the clock's registers, at each corner. A free register's `clkbuf_8` leaf is about 0.15 ns faster at the slow corner than a gate copy, so free registers come earliest: at r13's sign-off the earliest, 0.578 ns before the mean, was a delay-line register that captures an SRAM's read data. The stage finds the registers on paths from or to the data ports and the SRAMs' pins (`find_timing_paths`), compares late arrivals at the slow corner with the mean over all `clk_core` registers, and puts a `clkbuf_4` ahead of each free leaf driver of `clk_core` that has one more than 0.25 ns before the mean (`clk_core_delay_N`), if its latest sink stays within 3.4 ns. On the 30% outline with the mouth blockage it delayed 48 drivers, and the largest distance from the mean (middle of early and late at the slow corner, placement parasitics) fell from 0.481 to 0.274 ns, at the first stage of the strip finder, whose words go to the delay SRAMs. That version (after 9a293bd) has not been through routing yet; 9a293bd's version took the port registers alone, against their own mean.

New cells go only to bins with free sites, and are locked there while the logic is legalized around them. Leaf drivers and taps whose loads see more than 0.20 ns of slew at the slow corner are split in two, and registers that legalization moved over 100 um from their driver are hung on the nearest driver of the same clock with room. The SDC is then read again with `::clock_tree_built` set, so that port budgets follow the tree, and setup and hold are repaired (hold at both corners with a margin of 0.12 ns). Legalization after repair locks the cells that were already placed, so that only new and resized ones move.

On r06's placement the stage gave these figures against the earlier stage (placement parasitics, slow corner unless stated).

| figure | earlier stage | this stage |
|---|---|---|
| insertion at the latest sink | 5.172 ns | 3.693 ns |
| earliest to latest sink | 2.02 ns | 0.69 ns |
| setup skew | 2.98 ns | 1.19 ns |
| clock-pin slew at tt, worst and pins over 150 ps | 0.488 ns, 235 | 0.331 ns, 94 |
| hold buffers | 1,404 | 408 |
| setup WNS after the stage | -1.793 ns | -0.156 ns |
| clock gates | 47 | 1,006 |

With regions of at most 300 um the trunk had six inverters. The stem of about 1 mm costs 0.52 ns, and each inverter, the tap and the leaf driver took 0.3 to 0.5 ns, so the latest sink came at 3.529 ns at the slow corner on r20's placement (placement parasitics), and r16's routed tree gave 3.554 ns on max-RC parasitics against the 3.5 ns limit. The stage was tried on r20's placement in four forms, each judged by the latest sink and the worst trunk slew at the slow corner on placement parasitics:

| regions | node fanout | trunk inverters to a tap | latest sink | worst trunk node slew |
|---|---|---|---|---|
| 8 x 8, at most 300 um | 10 | 6 | 3.529 ns | 0.33 ns |
| 4 x 4, at most 560 um | 10 | 4 | 3.439 ns | 0.42 ns |
| 4 x 4 | 6 | 4 | 3.343 ns | 0.44 ns |
| 4 x 4 | 4 | 4 | 3.180 ns | 0.36 ns |
| 4 x 4, taps within 300 um, a leg inverter for each input of a quarter, a stem-end buffer | 4 | 4 | 3.301 ns | 0.33 ns |

With ten or six loads a node, the nodes that drove five legs of 300 to 500 um came near the SDC's 0.45 ns cap on clock slew. The fourth form was routed in r20 and gave 3.857 ns at the latest sink on max-RC parasitics (`make check-clock`), because in the larger regions a tap's twelve leaf drivers could straddle a lane's tables: `clk_core_tap_15` drove gates 455 um apart, and its slew-split copy drove one over 450 um of signal-layer wire with 0.62 ns of slew. The last form is the stage's own. Its taps serve leaf drivers within 300 um (half perimeter), the farthest load of any tap is 212 um away, and each input of a quarter's subtree (its node and the node's copies) gets a leg inverter beside the top node, since one inverter driving three 1 mm legs had 0.55 ns of slew. The top node then has copies like any other node, and a `clkbuf_16` at the top point (`clk_core_stem_end`) drives them, since the port buffer driving three of them over the stem had 0.52 ns. Placing each node at the centre of its children instead of its rectangle's put the western nodes on the die's edge beside the tables and made the latest sink later (3.677 ns), so the nodes stay at their rectangles' centres.

On the floorplan of f8cca89 (38%, placement of a scratch run with 7 threads) the stage reads 3.528 ns at the latest sink at the slow corner against 3.5 ns (`checks/clock_tree.tcl` on placement parasitics), 0.76 ns from the earliest to the latest sink, 412 hold buffers (1,502 with the earlier stage in r08), and setup and hold slack of +0.545 and +0.114 ns after its repair. It has not yet been through routing or sign-off. `scripts/clock_report.tcl` reports clock-pin slew and arrivals at one corner a session (`PSET_CORNER=typical` or `slow`).

## Routing

Trunk nets (clock nets that clock no register, SRAM or clock gate) take the clock layer range met4 to met5 in the global router, while leaves and signals stay on met1 to met4. After global routing they get the `clock_trunk` rule of double width and spacing on met4 and met5. Set before global routing, the rule made the router drop it again net by net in its congestion rounds.

The global router's capacity is cut by 0.40 on met1 and 0.20 on met2, which also carry the pin access, and not at all on met3 and met4 (`global_route_setup` in `scripts/load.tcl`). With 0.15 and 0.05, r09's global route showed no overflow in the lane column while its detailed route left most of its shorts there on met1, and met3 and met4 stayed below 40% used. The higher figures make the global route report about three times the overflow, but the detailed router ended its second iteration with 11% fewer markers, and ten iterations with 18,400 against r09's 27,847 after eight. They also sent a few nets through the notch, whose zero capacity starts 15 um inside its edges (`runs/r10_routed_pass.rst`).

Global routing did not converge on the floorplans of r03 to r06. The table gives the global router's final reports on r03's clock-tree database (about 65,000 nets). Later settings and r06's figures are in `runs/`.

| layer adjustments met1 to met4 | rounds | met1 | met2 | met3 | met4 | overflow |
|---|---|---|---|---|---|---|
| 0.45, 0.35, 0.15, 0.1 | 5 | 104% | 124% | 80% | 77% | 153,925 |
| 0.3, 0.2, 0.1, 0.05 | 30 | 115% | 119% | 81% | 67% | 154,854 |
| 0.2, 0.1, 0.05, 0 | 30 | 104% | 108% | 76% | 61% | 129,098 |

Most of the overflow is not in the open core. Of the 34,000 overflowing tracks that the 30-round report lists, 9,500 lie in the notch and 18,300 over SRAMs, whose obstructions cover met1 to met4, and another 3,300 within 30 um of an SRAM. Only 3,000 lie in the rows between. The router cannot pass the traffic between the lanes, the delay line and the strip corner through the channels that the macros leave, so it crosses the macros and the notch instead, and its rounds of rip-up grew the wire length from 5.0 m to 6.6 m without reducing the overflow. A trial floorplan at a 36% target (the core 98 um wider, everything else unchanged) still left 61,000 overflowing tracks after five rounds, at an average usage of 55%, so area alone does not cure it. The channels need room for routing: soft placement blockages over the channel mouths before global placement, as the placer fills the channels with logic, more room at the notch's inner corner, and wider gaps where the tables and the delay SRAMs face each other.

Detailed routing starts only from a global route whose overflow, summed over the router's congestion report, is within `PSET_ROUTE_OVERFLOW` tracks: 3,000 by default, since that report counts an overflowing gcell once per direction and r12's global route at 30% left 202 tracks by that count (2,375 in the router's total over all layers). The detailed router then runs to its end (64 iterations at most) after antenna repair. With `PSET_ROUTE_OVERFLOW=allow`, any overflow is taken, the iterations are capped at `PSET_ROUTE_ITERATIONS` and the antennas are left unrepaired, which gives a dirty database such as r06's and r12's. The script repairs antennas (`repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion`; without the last flag the repair's incremental global route stopped with GRT-0232 after 20 minutes on the overflow left, r12), then gives the trunk nets their rule, routes, places filler cells and runs `global_connect`. Set before the repair, the rule was dropped on 21 trunk nets by the repair's incremental route (GRT-0273). A DRC report left by an earlier run is deleted before the detailed route, since the ECO stage reads it to tell a dirty route. `scripts/route_report.tcl` reports the share of trunk wire on met4 and met5, signal wires on met5, and cell count and area of a routed database.

The detailed router takes one layer range for all nets, and the trunks' guides on met5 need met5 in it (DRT-0155). With that range it also drew 623 mm of signal wire on met5 in r06. The route stage therefore puts a routing obstruction on met5 everywhere except one band along each trunk guide, for the detailed route only, and removes the obstructions afterwards (`met5_keep_out` in `scripts/load.tcl`). The band lies in the gap between two straps nearest to the guide, centred on the gap's middle track and as tall as the trunk's width with its spacing on both sides. Before that, each trunk net's guides are drawn again as a comb (`trunk_guides` in `scripts/route.tcl`): met5 along the gcell row of a gap's middle track across all its pins, and met4 from that row down to each pin, one trunk per track. A comb is drawn only on a track from which no met4 leg crosses an SRAM, whose obstructions cover met1 to met4: in r12 the legs ran across the tables, and 906 of its 1,864 router markers were trunk wires shorted to the SRAMs or their supply rings. A net without such a track keeps the global router's guides where their met5 lies on a gap's middle row that no comb holds, and the rest of its met5 is dropped and joined again through such rows and met4 (`redraw_net` in `scripts/guides.tcl`), where a gcell on a row that another trunk holds costs 16 free ones. In r15 those nets kept all of their global-route guides, four met5 guides lay in rows with no gap (along the south edge, below the first full strap), the keep-out opened no band for them, and the router ended on 5 markers where two of them met a strap. For trunks, the die's south and north edges bound the first and last gaps like straps (`met5_straps 1`). On r15's global route the redraw leaves no met5 guide without a gap and shares 63 gcells of held rows, in the channels between two tables, where the combs hold every gap. Two gcells of met5 around each of the global router's guides let 184 signal nets onto met5 in r10, and the trunk's legs stepped from row to row.

The global router also cuts through the notch, whose obstructions block every layer, and through the SRAMs, whose obstructions cover met1 to met4, wherever the gcells around them overflow, since it prices a blocked gcell like a full one. After the global route and after each round of antenna repair, the stage drops every guide cell whose centre lies in the notch, and every cell on met1 to met4 whose centre lies in an SRAM, apart from a net's own pin gcells, and joins the pieces again by the cheapest way through clear gcells, on met3 and met4, or on met5 and met4 for a net routed on met5 (`guide_detours`; a turn costs four gcell steps). A guide node left in a blocked gcell stops the stage. On r10's trees the notch detours left no guide and no marker in the notch (r11). In r13, which had only those, 340 of the 782 markers were shorts between 15 signal nets and the delay SRAMs, along global-route guides that crossed the macros; on r12's tree database, rebuilt, the stage redrew 95 nets after the global route and 75 after antenna repair, and on r15's 106 and 91, after which r15's route had no net through an SRAM. The procedures live in `scripts/guides.tcl`, which the ECO stage also sources, so that its incremental global routes and antenna rounds redraw their guides in the same way. Around those incremental routes the ECO takes the trunk rule off its nets and puts it back before detailed routing. The detailed router writes a marker report every fourth iteration beside its final one (`route_drc.rpt-N.rpt` style names from the router), so that a long route can be followed by place and rule.

Where gcells overflow, the global router's rounds of rip-up also send some nets far round them, and the detailed router follows their guides. In r21's route, which r22's ECO kept, 294 signal nets had wire longer than 1.8 times their pins' half perimeter and over 400 um more, and 169 of the 229 nets over the slew limit in r22's sign-off were among them: `u_config/net8091` joined two buffers 540 um apart along the channel between the lanes, its guides went up to the die's north edge and over to its west edge, and it got 2,365 um of wire, 0.55 pF and 2.06 ns of slew at ss with eleven antenna diodes. The detours are the router's answer to the channels' load, though. In r23's first route the stage drew the guides of 315 such nets straight after the global route (every guide cell outside the pins' gcells dropped, and the pins joined again on met3 and met4 through clear gcells), and 289 again after antenna repair, whose incremental route had sent most of them round again; the detailed route then held 143,934 markers after its first iteration and 30,632 after its fourth, and it was stopped; the same trees with the detours kept gave 57,836 and 7,482, and a clean route after sixteen iterations (r23). The routing stage therefore keeps the detours, and the ECO deals with the nets that they leave over their limits (below).

## Routed ECO

`scripts/eco.tcl` repairs the routed database on extracted parasitics, which `scripts/extract.tcl` writes in a run of its own first. A route that the detailed router left with violations (a non-empty `route_drc.rpt`) is passed on unchanged, since each incremental route on such a database reruns the whole detailed route; overflow that the global route left and the detailed router cleared does not count. Each corner is extracted with the kit's OpenRCX rules for its RC corner (`rules.openrcx.sky130A.max.calibre` at the slow corner, `min` at the fast one). With the fillers removed and an incremental global route open, every placed cell is locked before the repair. `repair_design` (slew and capacitance, with the test ports set free as in the earlier stages), `repair_timing -setup` and `repair_timing -hold` with a 0.05 ns margin run in turn, followed by detailed placement. The nets that the repair changes are estimated from placement (Steiner trees with the kit's wire RC), while the unchanged ones keep the extracted parasitics; with no source set, the resizer used wire load models for the changed nets, and r18's first repair left setup at ss at -1.711 ns after its route, against -0.433 ns before (`runs/r18_eco.rst`). A detailed placement with every cell locked comes first, since the source needs the placer's grid. Clock nets with a register clock pin above 0.240 ns at the slow corner (about 140 ps at the typical corner, which sign-off judges) get a clock buffer at their sinks' centre before the repair. Each net whose cells were added, resized or moved, and each net that gained or lost a pin, loses its wires, and the incremental global route and a detailed route with the met5 keep-out draw them again. That global route draws each net again on a map that the routed nets already fill, and sent many on long detours over met1 and met2 (in r19, a net whose driver had only been resized went from 1,677 um of guides to 5,437 um and from 0.323 to 0.696 pF, and setup at ss fell to -1.501 ns), so each rerouted net then gets its guides from the routing stage back: alone where its pins all lie in gcells that they cover, and with the new route's guides added where legalization moved a pin out of them; a new net that a buffer split off an old one takes the old net's guides beside the new route's (`keep_guides` in `scripts/eco_common.tcl`; `runs/r19_eco.rst`; this last part has not yet run in the stage). The antenna rounds do the same for the nets that gain diodes. In the antenna stage, antennas are checked and repaired, with a detailed route after each round, for `PSET_ANTENNA_ROUNDS` rounds (one by default). The repair's detailed route and every round's route but the last stop after iteration 6 (seven iterations; the router counts from 0), and only the last round's route runs to its end, since each later route goes on from the earlier wires and draws the trunk and the diode nets again; in r18 the repair's route alone had spent about three hours on 8 threads and still held 199 markers. Every route names its end iteration (64 when uncapped), since the router keeps the last one that it was given: in r19 the third round's route, called without it after two capped ones, stopped after iteration 6 with 1,558 markers. Each detailed route writes a marker report every fourth iteration (`eco_drc.rpt-N.rpt`, and `antenna_R_drc.rpt-N.rpt` in antenna round R) and prints its time and the markers left. Fillers and the supply connections close the antenna stage. Slack and electrical violations are reported on the parasitics before the repair, on a fresh extraction after its route, and on one at the end of the antenna stage. For legalization, the cells that the repair resized are set free with the new ones (locked with the rest, they left 334 overlaps in r16), and so are the unchanged cells, well taps apart, in the 10 um squares around each new or resized cell. With only the changed cells free, r17's legalization carried upsized buffers up to 167 um along the packed channel between lane 1's tables, and the detailed route stalled near 800 markers at that table's corner; with the neighbours free it had 183 after ten iterations, against 818 after nine, and none after seventeen (`runs/r17_eco.rst`). The stage's first run on a clean route, r16's, failed in its own detailed route: the router stopped with DRT-1010 (non-orthogonal wire) on 97 nets that the ECO had not touched. The cause was the extraction in the stage's own session: `extract_parasitics` puts every wire in its own order, and the router misreads some of the reordered paths (`runs/r16_route.rst`). With the extraction in a run of its own, the runs that followed read the database without the error. In r17 the repair's detailed route ended clean after 17 iterations (96 minutes), but the first antenna round's repair, with three iterations, dropped 1,588 diodes and 11 jumpers into the routed block, and its detailed route counted 30,624 markers after its first iteration; the run was stopped. On a detailed route the repair warns that it should make one iteration (GRT-0121), so each round now makes one, and the stage's rounds, each with a detailed route, take the place of the repair's own iterations. The ECO is three stages: `scripts/eco.tcl` writes the repaired placement with its guides (`5_3_unrouted.odb`), `scripts/eco_route.tcl` routes it and reports its timing on a fresh extraction (`5_3_repaired.odb`; both make up target `repair`), and `scripts/antenna.tcl` runs the antenna rounds and the fill on it (target `eco`), so that a change to a later stage redoes only that stage; the procedures they share are in `scripts/eco_common.tcl`. An incremental detailed route stops with DRT-1231 where the kept wires of a net touch one of its pins inside a worker's box that holds none of the pin's access points. In r22 the repair's route stopped so 70 s in, on the RESET_B pin of a flop that the repair had not touched, which reaches 55 nm past the edge of a box of the first iteration. The make rules of the two routing stages therefore run a stage again, up to six times, with the net of each such pin unrouted before its route. Antenna repair places only the diodes and keeps every other cell where it is. Before each round's detailed route the trunk nets lose their wires and are drawn again from their guides: in r18 a detailed route on the repaired database, written and read again, found 34 markers on trunk nets before any change and stopped with DRT-0206 (pins no longer reached on ten trunk nets and the fabric clock's port-buffer net) at the end of its third iteration, with or without an antenna repair, though the session that routed that database had ended clean; with the trunk nets' wires removed first it ran five iterations without the error (`runs/r18_eco.rst`). In r19 the whole stage ran with it, three rounds without DRT-0206 (160, 46 and 31 nets over the ratio, 24 after them), but its last route stopped early as said above. r22, on r21's route, was the first ECO to end on a clean route, with one antenna round, and the ECO has been on by default since (`PSET_ECO=off` passes the routed database on unchanged; `runs/r22_eco.rst`).

Before `repair_design`, the repair sizes drivers on the extracted wires (`size_drivers_on_extraction` in `scripts/eco.tcl`). `repair_design` judges each net that it changes by the placement estimate, a Steiner tree between the pins, but a net whose driver is only resized keeps its route, detours and all, since its guides are kept. In r22 the repair left a `buf_4` on `u_lane0/net11041`, whose 0.40 pF of extracted wire includes a 450 um branch, and sign-off read 2.267 ns at `u_lane0/u_position_table/u_macro/din0[14]`; on the same extracted wires a `buf_16` gives 0.698 ns (`replace_cell` keeps the net's extracted parasitics). Each net with a pin over its slew or capacitance limit on the extracted parasitics, driven by a buffer or inverter and not a clock net, gets the next larger size of its driver's kind, in up to four passes. In a trial of r23 on r21's route the passes took 394, 200, 120 and 81 drivers one size up, the pins over the slew limit from 3,349 to 800 and those over the capacitance limit from 118 to 34, and setup at ss from -1.902 to -0.119 ns, before `repair_design` ran. Two trials of r23 on r21's route also unrouted the detoured nets and drew their guides straight for the ECO's route: with the 460 rerouted nets whose guides held a detour, the repair's detailed route counted over 77,000 markers in its first iteration, against 17,238 in r22; with only the 88 detoured nets still over their limits after the sizing, 34,145, 7,951, 5,758, 3,775 and 3,144 in its first five, against 17,238, 3,113, 2,379, 883 and 568 in r22. Both were stopped, and the ECO leaves the detours as they are.

## GDS

The GDS is streamed with ORFS's `def2stream.py` from inside `build/pset/final/`, because the generated `klayout.lyt` names its LEFs relative to the DEF's folder. Streamed from elsewhere, the signal vias go missing with only a warning. The kit's cell GDS and the SRAM GDS are merged under the top cell `pset`. The DEF reader puts port pins on the pin datatype (16) only, so `pin_drawing.py` copies them to the drawing datatype (20) as well.
