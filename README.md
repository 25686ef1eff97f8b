# Gypsum-PSET

Gypsum-PSET is the preshower strip-road electron tagger of the Level-1
electron trigger ASIC. Every bunch crossing it finds the clusters of one or
two strips in a preshower module's 512-strip hit map, holds the cluster list
in an SRAM delay line for the calorimeter latency, and for each calorimeter
cluster picks the X-Y cluster pair closest to the projected road. It is one
flat hardened level, `pset`, with eight SRAM macros, on sky130hd at
80.16 MHz under the long-life (aging-derated) grade.

![pset after routing](runs/r08_routed.png)

Run r08 after routing: an L outline with the link receiver's notch in the
north-east, both lanes' tables stacked on the west side with the lane
logic in the column beside them, the four delay-line SRAMs in the
south-east arm and the finders' band under the notch. The route is a dirty
one, with shorts where the global router overflowed, but no wire enters the
notch any more.

## Targets and results

Figures come from run r08 unless a row says otherwise: the flow of commit
7b5f64e on the RTL of commit 818909b, which is frozen, and the whole
sign-off run on its database and GDS (records in `runs/`). The block is
**not signed off**. The whole run ends in SIGNOFF OPEN (23 passed, 7 open)
with the pending list (`signoff/pending`), which has a row for every
failing check and for each of the project's own misses.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at ss 1.60 V 100 C with OCV, aging and 0.37 ns uncertainty | 12.475 ns, slack >= 0 | -4.499 ns at sign-off, 394 of 10,650 endpoints (miss); +1.212 ns after placement; +0.476 ns after the trees | r08 |
| hold at ss, tt and ff | >= 0 | -0.270, -0.265 and -0.185 ns at sign-off (miss) | r08 |
| calorimeter clusters per crossing | >= 4 | 4.0 | r08, bench `test=workload` |
| pair scores per cycle | >= 50 | 50 | r08, bench `test=workload` |
| latency, calorimeter pin register to candidate register | <= 10 cycles | 9 | r08, bench (all runs) |
| line and branch coverage | 90% | 99.32% and 99.10% | r08, `signoff` coverage |
| mutants caught | 85% of all, 70% in control | 28 of 30 (93%), 20 of 20 | r08, `signoff` mutants |
| surviving mutants proved equivalent | each one | 3 of 3: `pset_lane_score.sv:175` by `mutants/unkept_score`, `pset_cdc_handshake.sv:143` by `mutants/seen_low` (assumes a `clk_core` edge in every `clk_fabric` period), `pset_cdc_handshake.sv:152` by `mutants/abandoned` | `make check-mutants` |
| cells | about 35,000 (locked size 70,000) | 55,637 synthesized | r08 |
| starting utilization | 45% | 38.0% (miss, listed as pending: 45% does not route) | r07, r08, project check |
| die area (bounding box) | <= 3.903 mm2 | 3.860 mm2 (2035.96 x 1895.84 um) | r08, `signoff` goals |
| scan | 16 chains, core chains balanced | 15 core chains of 326 or 327, fabric chain of 141, all shifted through | r08, `make check-scan` |
| clock insertion delay, ss | <= 3.5 ns | 5.479 ns at the latest sink (miss) | r08, `make check-clock` |
| clock-pin slew, tt | <= 150 ps | 198 of 5,033 pins over, worst 1,141 ps (miss) | r08, `signoff` clocks |
| port-register skew, ss | <= 0.5 ns | 1.10 ns (miss) | r08, `signoff` clocks |
| clock trunk on met4/met5 at double width | >= 95% | 42.5% of 90.1 mm (miss); 65 signal nets above met4 | r08, `make check-trunk` |
| global route overflow | 0 before detailed routing | 8,719 tracks after the trees (miss) | r08 |
| static IR drop per rail | <= 3% | 0.071% at 133.3 mW, fed over every met5 pin shape (estimate, typical SRAM views) | r08, `signoff` ir |
| DRC, LVS, antennas | clean | 10,999 DRC markers in 20 rules, 940 shorts, 979 antenna nets (miss) | r08 |
| no control output unknown after reset (four-state) | none | none | r08, `make check-reset` |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`, R1 to R16), the full RTL, frozen at commit
818909b, the reference model and the self-checking testbench with its
twelve runs, the constraints of both modes, the flow from synthesis to GDS
with a routed ECO stage, the hand-off views (`make handoff`, with the LEF
abstract and the slow-corner model committed in `views/`), the integration
notes (`doc/integration.rst`), the proofs of the three surviving mutants
(`make check-mutants`), and CI.

Open: closure. The requirement of a 45% starting utilization does not
route with this netlist: the floorplan trials of r07 got the best
arrangement at 45% to 36,266 overflowing tracks before scan, repair and
the trees, against 64,034 for r06's. The flow therefore starts at 38%
(bounding box still within the die-area goal), which is listed as pending,
and only arrangements of r06's topology have been tried. At 38% the global
route still overflows after the trees (8,719 tracks in r08, in the tables'
read channels and between the lanes), so r08 is a dirty route, and every
routed figure above follows from that and from r06's trees, which miss
insertion delay, clock-pin slew and port skew and bring 1,502 hold buffers.
The review of the new floorplan (R17 to R25 in `doc/design_review.rst`) is
open. After r08 the tree stage was rebuilt (commit ad3d3c5): in a scratch
run of the committed flow it brings the latest clock arrival to 3.528 ns
at ss on placement parasitics (limit 3.5 ns), hold repair to 412 buffers
and the overflow after the trees to 6,467 tracks, but it has not been
routed or signed off (`runs/r08_routed_pass.rst`, section After r08). Next:
the lower delay SRAMs' write faces turned to the finders, lane 0's traffic
kept out of lane 1's column, the clock root at the notch's inner corner,
then a clean route, the ECO stage and the burn-down by class.
Release 1.0 is not made, since closure has no final whole run.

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
`signoff run signoff/pset.toml --early` on the placed database. It took 29
minutes on 4 threads on commit 2a022de, 17 of them in the bench, coverage
and mutant runs, which run in parallel, against a goal of about 20.

Other targets: `make place`, `make cts`, `make route`, `make eco`, `make gds`,
`make handoff`, `make signoff` (every stage, the hand-off views, the whole
sign-off and the design checks),
`make design-checks`, `make picture`, `make routed-picture`, `make congestion-picture` and `make check`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model, and quiet simulation models of the kit's SRAMs |
| `tb/` | self-checking top-level testbench |
| `flow/` | constraints by mode, ORFS synthesis settings and the OpenROAD stage scripts |
| `checks/` | the project's own design checks (scan shift, reset, clock insertion, trunk layers, mutant proofs) |
| `views/` | hand-off views generated from the routed database (LEF abstract, slow-corner Liberty model) |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |

`pset` is one flat level, so no flat timing across a hierarchy is needed.
