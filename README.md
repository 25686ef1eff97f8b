# Gypsum-PSET

Gypsum-PSET is the preshower strip-road electron tagger of the Level-1
electron trigger ASIC. Every bunch crossing it finds the clusters of one or
two strips in a preshower module's 512-strip hit map, holds the cluster list
in an SRAM delay line for the calorimeter latency, and for each calorimeter
cluster picks the X-Y cluster pair closest to the projected road. It is one
flat hardened level, `pset`, with eight SRAM macros, on sky130hd at
80.16 MHz under the long-life (aging-derated) grade.

![pset after routing](runs/r09_routed.png)

Run r09 after routing: an L outline with the link receiver's notch in the
north-east, both lanes' tables stacked on the west side with the lane
logic in the column beside them, the four delay-line SRAMs in the
south-east arm and the finders' band under the notch. The route is still a
dirty one, with shorts where the global router overflowed, mostly in the
lane column.

## Targets and results

Figures come from run r09 unless a row says otherwise: the flow of commit
e114013 on the RTL of commit 818909b, which is frozen, and the whole
sign-off run on its database and GDS (records in `runs/`). The block is
**not signed off**. With the pending list (`signoff/pending`), which has a
row for every failing check and for each of the project's own misses, the
whole run ends in SIGNOFF OPEN (24 passed; routing, antenna, drc, lvs,
slack and electrical open).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at ss 1.60 V 100 C with OCV, aging and 0.37 ns uncertainty | 12.475 ns, slack >= 0 | -0.816 ns at sign-off, 77 of 11,491 endpoints (miss); +0.812 ns after placement; +0.526 ns after the trees | r09 |
| scan shift, setup at ss | 40 ns, slack >= 0 | -0.676 ns, 5 endpoints, the handshake's held address into the fabric's read-data register (miss) | r09 |
| hold at ss, tt and ff | >= 0 | +0.312, +0.070 and +0.010 ns | r09 |
| calorimeter clusters per crossing | >= 4 | 4.0 | r09, bench `test=workload` |
| pair scores per cycle | >= 50 | 50 | r09, bench `test=workload` |
| latency, calorimeter pin register to candidate register | <= 10 cycles | 9 | r09, bench (all runs) |
| line and branch coverage | 90% | 99.32% and 99.10% | r09, `signoff` coverage |
| mutants caught | 85% of all, 70% in control | 28 of 30 (93%), 20 of 20 | r09, `signoff` mutants |
| surviving mutants proved equivalent | each one | 3 of 3: `pset_lane_score.sv:175` by `mutants/unkept_score`, `pset_cdc_handshake.sv:143` by `mutants/seen_low` (assumes a `clk_core` edge in every `clk_fabric` period), `pset_cdc_handshake.sv:152` by `mutants/abandoned` | r09, `make check-mutants` |
| timing exceptions match their reasons | each one | all ten, in both modes (847 and 5,576 excepted endpoints) | r09, `make check-exceptions` |
| cells | about 35,000 (locked size 70,000) | 55,637 synthesized, 62,329 placed | r09 |
| starting utilization | 45% | 38.0% (miss, listed as pending: 45% does not route) | r07, r09, project check |
| die area (bounding box) | <= 3.903 mm2 | 3.860 mm2 (2035.96 x 1895.84 um) | r09, `signoff` goals |
| scan | 16 chains, core chains balanced | 15 core chains of 326 or 327, fabric chain of 141, all shifted through | r09, `make check-scan` |
| clock insertion delay, ss | <= 3.5 ns | 3.975 ns at the latest sink (miss) | r09, `make check-clock` |
| clock-pin slew, tt | <= 150 ps | 141.6 ps | r09, `signoff` clocks |
| port-register skew, ss | <= 0.5 ns | 0.445 ns | r09, `signoff` clocks |
| clock trunk on met4/met5 at double width | >= 95% | 45.8% of 39.2 mm, 17.8 mm on met3 (miss); 12 signal nets above met4 | r09, `make check-trunk` |
| global route overflow | 0 before detailed routing | 4,494 tracks after the trees (miss) | r09 |
| static IR drop per rail | <= 3% | 0.071% at 134.9 mW, fed over every met5 pin shape (estimate, typical SRAM views) | r09, `signoff` ir |
| slew and capacitance | 0.9 ns, library limits | 1,194 and 90 pins over at ss (miss) | r09, `signoff` electrical |
| DRC, LVS, antennas | clean | 6,842 DRC markers in 17 rules, 443 shorts, 950 antenna nets (miss) | r09 |
| no control output unknown after reset (four-state) | none | none | r09, `make check-reset` |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`, R1 to R16), the full RTL, frozen at commit
818909b, the reference model and the self-checking testbench with its
twelve runs, the constraints of both modes and the check of their
exceptions, the flow from synthesis to GDS with a routed ECO stage, the
designed clock trees (clock-pin slew, port skew and hold now pass), the
hand-off views (`make handoff`, with the LEF abstract and the slow-corner
model committed in `views/`), the integration notes
(`doc/integration.rst`), the proofs of the three surviving mutants
(`make check-mutants`), and CI.

Open: closure. The requirement of a 45% starting utilization does not
route with this netlist: the floorplan trials of r07 got the best
arrangement at 45% to 36,266 overflowing tracks before scan, repair and
the trees. The flow therefore starts at 38% (bounding box still within
the die-area goal), which is listed as pending. Only arrangements of r06's
topology have been tried, and the RTL change in the lanes that the
fallback asks for has not been made. At 38% the global route still
overflows after the trees (4,494 tracks in r09, after the trials of r09
moved the placement density to 0.68), so r09 is a dirty route. The
routing, DRC, LVS and antenna misses follow from it, and the setup and slew
misses lie on its detours, which the ECO stage does not repair on a dirty
database. The
routed insertion delay (3.975 ns) and the trunk's share of met4 and met5
(45.8%) miss their targets, with the trunk's horizontal legs on met3. The
reviews of the floorplan (R17 to R25) and of the clock entry (R26, R27) are
in `doc/design_review.rst`. Next: the trunk's legs kept on met5, the
overflow in lane 1's read channel and the lane column, a clean route, the
ECO stage, and the burn-down by class. Release 1.0 is not made, since
closure has no final whole run.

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
threads it took 21 minutes for commit 344f475, and 26 minutes for commit
ccea6ea while a whole sign-off run shared the machine, against a goal of
about 20. The bench, coverage and mutant runs, which run in parallel, take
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
