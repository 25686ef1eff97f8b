# Gypsum-PSET

Gypsum-PSET is the preshower strip-road electron tagger of the Level-1
electron trigger ASIC. Every bunch crossing it finds the clusters of one or
two strips in a preshower module's 512-strip hit map, holds the cluster list
in an SRAM delay line for the calorimeter latency, and for each calorimeter
cluster picks the X-Y cluster pair closest to the projected road. It is one
flat hardened level, `pset`, with eight SRAM macros, on sky130hd at
80.16 MHz under the long-life (aging-derated) grade.

![pset after routing](runs/r13_routed.png)

Run r13 after routing: an L outline with the link receiver's notch (empty)
in the north-east, both lanes' tables stacked on the west side with the
lane logic in the column beside them, the four delay-line SRAMs in the
south-east arm and the finders' band under the notch. The route is still a
dirty one.

## Targets and results

Figures come from run r13 unless a row says otherwise: the RTL of commit
818909b, which is frozen, through the flow of commit 952490a on the 30%
outline, with the detailed route capped at eight iterations (`make route
PSET_ROUTE_OVERFLOW=allow PSET_ROUTE_ITERATIONS=7`), and the whole sign-off
run on its database and GDS (records: `runs/r12_routed_pass.rst`,
`runs/r13_routed_pass.rst`). The block is **not signed off**. With the
pending list (`signoff/pending`), which has a row for every failing check
and for each of the project's own misses, the whole run ends in SIGNOFF
OPEN (22 passed; routing, antenna, drc, lvs, slack, clocks, electrical and
goals open).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at ss 1.60 V 100 C with OCV, aging and 0.37 ns uncertainty | 12.475 ns, slack >= 0 | -0.425 ns at sign-off, 34 of 11,484 endpoints, worst from lane 1's position table into its read-word register (miss; estimate, the SRAMs' views are typical only); +0.579 ns after the trees; -0.904 ns at global route (r10: -2.533 ns) | r13 |
| scan shift, setup at ss | 40 ns, slack >= 0 | +0.131 ns | r13 |
| hold at ss, tt and ff | >= 0 | +0.433, +0.169 and +0.066 ns | r13 |
| recovery and removal at ss | >= 0 | +4.802 and +0.448 ns | r13 |
| calorimeter clusters per crossing | >= 4 | 4.0 | r13, bench `test=workload` |
| pair scores per cycle | >= 50 | 50 | r13, bench `test=workload` |
| latency, calorimeter pin register to candidate register | <= 10 cycles | 9 | r13, bench (all runs) |
| line and branch coverage | 90% | 99.32% and 99.10% | r13, `signoff` coverage |
| mutants caught | 85% of all, 70% in control | 28 of 30 (93%), 20 of 20 | r13, `signoff` mutants |
| surviving mutants proved equivalent | each one | 3 of 3: `pset_lane_score.sv:175` by `mutants/unkept_score`, `pset_cdc_handshake.sv:143` by `mutants/seen_low` (assumes a `clk_core` edge in every `clk_fabric` period), `pset_cdc_handshake.sv:152` by `mutants/abandoned` | r13, `make check-mutants` |
| timing exceptions match their reasons | each one | all ten, in both modes | r13, `make check-exceptions` |
| cells | about 35,000 (locked size 70,000) | 55,637 synthesized, 54,336 at sign-off without buffers and ties, 62,621 routed | r13 |
| starting utilization | 45% | 30.0% (miss, listed as pending: 45% does not route) | r07, r11, r13, project check |
| die area (bounding box) | <= 3.903 mm2 | 4.110 mm2, 2167.98 x 1895.84 um (miss, listed as pending) | r13, `signoff` goals |
| scan | 16 chains, core chains balanced | 15 core chains of 326 or 327, fabric chain of 141, all shifted through | r13, `make check-scan` |
| clock insertion delay, ss | <= 3.5 ns | 3.585 ns at the latest sink (miss; r12 3.561 ns, r10 4.111 ns); r15's trees read 3.517 ns on placement parasitics (r13's 3.614 ns) | r13, `make check-clock`; r15 trees |
| clock-pin slew, tt | <= 150 ps | 134.8 ps | r13, `signoff` clocks |
| port-register skew, ss | <= 0.5 ns | 0.578 ns, 3 of 385 port registers over (miss; r10 0.742 ns); on r15's trees the port and SRAM registers lie up to 0.481 ns before the mean, 0.274 ns with the tree stage of a0ac341 (placement parasitics, own measurement) | r13, `signoff` clocks; r15 trees |
| clock trunk on met4/met5 at double width | >= 95% | 82.3% of 41.6 mm, 4.6 mm on met3 (miss; r12 73.3%, r10 70.8%); 3 nets above met4 (r10 184) | r13, `make check-trunk` |
| global route overflow | 0 before detailed routing | 2,375 tracks in the router's total after the trees, 202 by its congestion report (miss) | r12, r13 |
| detailed-route markers | 0 | 782 after eight iterations (capped; r12 1,864, r10 18,400 after ten); uncapped with antenna repair: r14 729 after ten (stopped), r15 5 after 60 iterations, two trunk nets on met5 against the straps (running at this commit) | r12, r13, r14, r15 |
| static IR drop per rail | <= 3% | 0.072% at 134.8 mW, fed over every met5 pin shape (estimate, typical SRAM views) | r13, `signoff` ir |
| slew and capacitance | 0.9 ns, library limits | 804 and 84 pins over at ss (miss; r10 1,427 and 109) | r13, `signoff` electrical |
| DRC, LVS, antennas | clean | 642 DRC markers in 8 rules, 25 shorts, 4,403 wires touching the SRAMs' inner met1, 882 antenna nets (miss) | r13 |
| no control output unknown after reset (four-state) | none | none | r13, `make check-reset` |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`, R1 to R38, with R28 open), the full RTL, frozen at commit
818909b, the reference model and the self-checking testbench with its
twelve runs, the constraints of both modes and the check of their
exceptions, the flow from synthesis to GDS with a routed ECO stage (not yet run on a clean route), the
designed clock trees (clock-pin slew, hold and shift timing pass), the
hand-off views (`make handoff`, with the LEF abstract and the slow-corner
model committed in `views/`, rebuilt from r13), the integration notes
(`doc/integration.rst`), the proofs of the three surviving mutants
(`make check-mutants`), and CI.

Open: closure. The requirement of a 45% starting utilization does not
route with this netlist: three arrangements failed there at global route
right after placement, and at 38% the global route still overflowed by
about 14,000 tracks after scan and the trees (r11). The flow therefore
starts at 30%, and both the utilization and the die area, 5.3% over its
goal, are listed as pending. The RTL change in the lanes that the
fallback allows has not been made.

r12 and r13 were capped routed passes at 30% (eight detailed-route
iterations, no antenna repair), each with a GDS and a whole sign-off run;
r13 left 782 router markers, 340 of them shorts between signal nets and the
delay SRAMs along global-route guides that crossed the macros, and 367 at
the mouth of the delay SRAMs' read channel. The ECO stage does not repair
a dirty database, so setup (-0.425 ns), slew and capacitance, the port
skew and the insertion delay (3.585 ns) in the table are judged on that
route.

Since r13 the routing stage redraws every guide that crosses an SRAM or
the notch around them (a920540), the tree stage copies any trunk node over
ten loads and delays free leaf drivers whose port registers come early
(7770902, b11f84d, a0ac341), and a soft placement blockage keeps the read
channel's mouth clear of logic (9a293bd). Two uncapped routes ran on those
changes, each with antenna repair first: r14 (b11f84d) fell to 729 markers
after ten iterations with nearly all of the rest at the mouth, and was
stopped; r15 (9a293bd, with b11f84d's tree stage) fell to 338 after nine, with one at the mouth and
most of the rest in the south band under the lower delay SRAMs, where
review item R28 puts the crowding. It then kept falling,
to 7 markers after 24 iterations and 5 after 60. The last report, after
iteration 52, has all 5 on met5, where two trunk nets, `clk_core_tap_11_212_clock` in the south band
and `clk_core_node_1_2_2_4_clock` at the top edge of lane 1's road table,
meet a supply strap and the met5 keep-out beside it. At this commit its
last iterations were still running, so r15 has no routed database, GDS or
sign-off run yet. Records:
`runs/r14_route_trial.rst`, `runs/r15_route.rst`.

Also open: release 1.0, which waits for closure's final whole run. The
reviews of the floorplan (R17 to R25), of the clock entry (R26, R27) and
of the 30% outline (R28 to R38; R28, the lower delay SRAMs' write data
route, stays open) are in `doc/design_review.rst`.

## Tools

The project needs `signoff` (the machine's sign-off command, whose verdict
alone counts), OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator, KLayout's Python module (`$PYTHON_EXE`)
and the sky130A kit in `$PDK_ROOT`.

## Test

The test command, which CI runs on a clean checkout:

    make ci

It runs `signoff run signoff/pset.toml --only lock,design,bench,coverage,mutants`,
synthesis, floorplan, power grid and global placement with the project's
floorplan check, the four-state reset check on the synthesized netlist
(each check also on a deliberately broken copy, which must fail), and
`signoff run signoff/pset.toml --early` on the placed database. On 4
threads it took 21 minutes for commit 344f475, 22 to 25 minutes for
commits bddb631, 95986ed, f17507a and a3097fe while other runs shared the
machine, 19, 18.5 and 20.4 minutes for commits 45da365, 45efe67 and
9c46c47 while a routing run shared the machine, and 40 minutes for commit
a0ac341 while a detailed route on 14 threads shared it, against a goal of
about 20 (CI's own run of 640749f took 14 minutes). The bench, coverage and mutant runs, which run in parallel, take
most of it.

Other targets: `make place`, `make cts`, `make route`, `make eco`, `make gds`,
`make handoff`, `make port-report`, `make signoff` (every stage, the hand-off views, the whole
sign-off and the design checks),
`make design-checks`, `make picture`, `make routed-picture`, `make congestion-picture` and `make check`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model, and quiet simulation models of the kit's SRAMs |
| `tb/` | self-checking top-level testbench |
| `flow/` | constraints by mode, ORFS synthesis settings and the OpenROAD stage scripts |
| `checks/` | the project's own design checks (scan shift, reset, clock insertion, trunk layers, timing exceptions, mutant proofs) |
| `views/` | hand-off views generated from the routed database (LEF abstract, slow-corner Liberty model) |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |

`pset` is one flat level, so no flat timing across a hierarchy is needed.
