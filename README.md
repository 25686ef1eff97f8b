# Gypsum-PSET

Gypsum-PSET is the preshower strip-road electron tagger of the Level-1
electron trigger ASIC. Every bunch crossing it finds the clusters of one or
two strips in a preshower module's 512-strip hit map, holds the cluster list
in an SRAM delay line for the calorimeter latency, and for each calorimeter
cluster picks the X-Y cluster pair closest to the projected road. It is one
flat hardened level, `pset`, with eight SRAM macros, on sky130hd at
80.16 MHz under the long-life (aging-derated) grade.

![pset after routing](runs/r16_routed.png)

Run r16 after routing: an L outline with the link receiver's notch (empty)
in the north-east, both lanes' tables stacked on the west side with the
lane logic in the column beside them, the four delay-line SRAMs in the
south-east arm and the finders' band under the notch. The route is clean:
the detailed router ended with no marker, and sign-off's DRC and LVS pass.

## Targets and results

Figures come from run r16 unless a row says otherwise: the RTL of commit
818909b, which is frozen, through the flow of commit 0293838 on the 30%
outline (`make route NUM_CORES=14`), with the routed ECO off (`PSET_ECO=off`,
now the default, passes the routed database on unchanged, since the ECO's
own detailed route failed on this route), and the whole
sign-off run on its database and GDS (`signoff run signoff/pset.toml -j 12
--record`) with `make -k design-checks CHAINS_EXPECTED=1` (record:
`runs/r16_route.rst`). The block is **not signed off**. The whole run
ended in SIGNOFF FAIL (22 passed; failed: routing, drc, lvs; open: antenna,
slack, clocks, electrical, goals): routing, DRC and LVS passed, and failed
only because the pending list (`signoff/pending`) still held rows for them,
which are now removed. The five open checks stay under their rows, as do
the project's own misses.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at ss 1.60 V 100 C with OCV, aging and 0.37 ns uncertainty | 12.475 ns, slack >= 0 | -0.436 ns at sign-off, 7 of 11,465 endpoints, worst from lane 1's position table into its read-word register (miss; estimate, the SRAMs' views are typical only; r13 -0.425 ns, 34 endpoints); +1.146 ns after the trees; -0.369 ns at global route | r16 |
| scan shift, setup at ss | 40 ns, slack >= 0 | -0.281 ns on one endpoint, a fabric read-data register from the core address register (miss; r13 +0.131 ns) | r16 |
| hold at ss, tt and ff | >= 0 | +0.506, +0.200 and +0.088 ns | r16 |
| recovery and removal at ss | >= 0 | +4.176 and +0.351 ns | r16 |
| calorimeter clusters per crossing | >= 4 | 4.0 | r16, bench `test=workload` |
| pair scores per cycle | >= 50 | 50 | r16, bench `test=workload` |
| latency, calorimeter pin register to candidate register | <= 10 cycles | 9 | r16, bench (all runs) |
| line and branch coverage | 90% | 99.32% and 99.10% | r16, `signoff` coverage |
| mutants caught | 85% of all, 70% in control | 27 of 30 (90%), 20 of 20 | r16, `signoff` mutants |
| surviving mutants proved equivalent | each one | 3 of 3: `pset_lane_score.sv:175` by `mutants/unkept_score`, `pset_cdc_handshake.sv:143` by `mutants/seen_low` (assumes a `clk_core` edge in every `clk_fabric` period), `pset_cdc_handshake.sv:152` by `mutants/abandoned` | r16, `make check-mutants` |
| timing exceptions match their reasons | each one | all ten, in both modes; shift's reset bound reaches 3 antenna diodes on the reset net, which the check counts as such since r16 | r16, `make check-exceptions` |
| cells | about 35,000 (locked size 70,000) | 55,637 synthesized, 54,336 at sign-off without buffers and ties | r16 |
| starting utilization | 45% | 30.0% (miss, listed as pending: 45% does not route) | r07, r11, r13, project check |
| die area (bounding box) | <= 3.903 mm2 | 4.110 mm2, 2167.98 x 1895.84 um (miss, listed as pending) | r16, `signoff` goals |
| scan | 16 chains, core chains balanced | 15 core chains of 326 or 327, fabric chain of 141, all shifted through | r16, `make check-scan` |
| clock insertion delay, ss | <= 3.5 ns | 3.415 ns at the latest sink (r13 3.585 ns, r10 4.111 ns) | r16, `make check-clock` |
| clock-pin slew, tt | <= 150 ps | 153.08 ps, 7 of 5,033 pins over (miss; r13 134.8 ps) | r16, `signoff` clocks |
| port-register skew, ss | <= 0.5 ns | 0.396 ns, 0 of 388 port registers over (r13 0.578 ns) | r16, `signoff` clocks |
| clock trunk on met4/met5 at double width | >= 95% | 88.0% of 36.5 mm (miss; r13 82.3%); 14 signal or leaf nets with wire above met4 (r13 3) | r16, `make check-trunk` |
| global route overflow | 0 before detailed routing | 258 tracks by the router's congestion report after the trees, 2,634 in its total (miss; cleared by the detailed router) | r16 |
| detailed-route markers | 0 | 0 after 34 iterations (r15 5 after 60, r13 782 capped at eight) | r16 |
| static IR drop per rail | <= 3% | 0.072% at 135.0 mW, fed over every met5 pin shape (estimate, typical SRAM views) | r16, `signoff` ir |
| slew and capacitance | 0.9 ns, library limits | 3,685 and 119 pins over at ss, worst the lower-left delay SRAM's address pins at 4.036 ns (miss; no routed ECO; r13 804 and 84) | r16, `signoff` electrical |
| DRC, LVS, antennas | clean | DRC clean (236 KLayout rules), LVS clean (198,139 instances, 68,153 nets), 154 antenna nets (miss; no routed ECO) | r16 |
| no control output unknown after reset (four-state) | none | none | r16, `make check-reset` |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`, R1 to R38, with R28 open), the full RTL, frozen at commit
818909b, the reference model and the self-checking testbench with its
twelve runs, the constraints of both modes and the check of their
exceptions, the flow from synthesis to GDS with a clean detailed route,
DRC and LVS (r16), the designed clock trees (insertion delay,
port-register skew and hold pass), the hand-off views (`make handoff`, with the LEF
abstract and the slow-corner model committed in `views/`, rebuilt from
r16), the integration notes (`doc/integration.rst`), the proofs of the
three surviving mutants (`make check-mutants`), and CI.

Open: closure. The requirement of a 45% starting utilization does not
route with this netlist: three arrangements failed there at global route
right after placement, and at 38% the global route still overflowed by
about 14,000 tracks after scan and the trees (r11). The flow therefore
starts at 30%, and both the utilization and the die area, 5.3% over its
goal, are listed as pending. The RTL change in the lanes that the
fallback allows has not been made.

r16 is the first clean route: the trunk nets that find no comb track now
keep met5 only on strap-gap rows, and the die's edges bound the first and
last gaps, which removed r15's last markers (0293838). Its whole sign-off
run leaves five checks open, each listed in `signoff/pending`: 154 antenna
nets, setup at ss (-0.436 ns in func, -0.281 ns in shift), 3,685 pins over
the slew limit and 119 over their capacitance limit, the clock-pin slew
at tt (153 ps against 150), and the die area. The routed ECO would
repair the first four on extracted parasitics, but it has not yet ended a
run, so it stays off by default (`PSET_ECO=off`) and every figure above
is r16's. r17 (`runs/r17_eco.rst`) made the repair's detailed route end
clean by setting the cells next to each changed cell free for
legalization. r18 (`runs/r18_eco.rst`) split the ECO into two stages, the
repair (`make repair`, which saves `5_3_repaired.odb`) and the antenna
rounds with the fill (`make eco`), and ran both on r17's route. Its first
repair left setup at ss at -1.711 ns on the extraction after its route
(from -0.433 ns): with no parasitics source set, the resizer had
estimated every net that it changed by wire load models. The repair now
estimates the changed nets from placement and keeps the extracted
parasitics on the others; on its own estimate it then leaves setup at
+0.110 ns. r19 (`runs/r19_eco.rst`) caps the repair's route and the first two antenna
rounds' routes at seven iterations, since each later route goes on from
their wires, and found why the repaired routes lost timing: the
incremental global route sent rerouted nets on long detours over met1
and met2 (one net from 0.323 to 0.696 pF). Rerouted nets now keep their
guides from the routing stage, with the new route's added where a pin
moved out of them. With that, the repair's route left setup at ss in func
at +0.032 ns on OpenROAD's extraction, and the whole ECO, run for the
first time, +0.053 ns, with hold at +0.094 ns and antenna nets down from
160 to 24 over its three rounds; no round stopped with DRT-0206, since the
trunk nets are drawn again before each round's route. Its last route,
meant to run to its end, stopped after iteration 6 with 1,558 markers,
because the detailed router keeps the end iteration of the call before;
the route now names it each time, and the ECO stays off until a run ends
clean. Slew stays a miss (1,655 pins on that extraction), the worst
behind long-wire buffers that the repair inserted on new nets, which now
take the guides of the net they were split from (not yet run). No
sign-off run was made on an ECO result. Of the project's own
checks, the clock insertion delay passes (3.415 ns at the latest sink). The trunk's met4/met5 share stays a miss
(88.0%). r17 found where its wire leaves those layers: 1,104 um of met2
along the die's west edge, where the western nodes' met4 legs meet the
edge's power straps, and most of the rest in pin access and in legs
through the channels between the tables.

Also open: release 1.0, which waits for closure's final whole run. The
reviews of the floorplan (R17 to R25), of the clock entry (R26, R27) and
of the 30% outline (R28 to R38; R28, the lower delay SRAMs' write data
route, stays open) are in `doc/design_review.rst`. Earlier records:
`runs/r13_routed_pass.rst` (the last capped pass), `runs/r14_route_trial.rst`,
`runs/r15_route.rst`.

## Tools

The project needs `signoff` (the machine's sign-off command, whose verdict
alone counts), OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator, KLayout's Python module (`$PYTHON_EXE`)
and the sky130A kit in `$PDK_ROOT`.

## Test

The test command, which CI runs on a clean checkout:

    make ci

It runs `signoff run signoff/pset.toml --only lock,design,bench,coverage,mutants`
and, beside it, synthesis, floorplan, power grid and global placement with
the project's floorplan check, the four-state reset check on the
synthesized netlist (each check also on a deliberately broken copy, which
must fail), and `signoff run signoff/pset.toml --early` on the placed
database; each sign-off run writes to a folder of its own under
`build/signoff/`. Run one after the other, the two parts took 24 and 18
minutes on 4 threads (42 minutes for commit d7eb8f1, with a repair run on
10 threads sharing the machine), and CI's own run of d7eb8f1 took 32
minutes. Side by side they took 22 minutes on 3 threads for commit
77c6b55 with the same repair run beside them, against a goal of about 20.
Most of the function part is sign-off's Verilator build of the bench.

Other targets: `make place`, `make cts`, `make route`, `make repair` (the routed ECO's repair), `make eco` (its antenna rounds and fill), `make gds`,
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
