# Gypsum-PSET

Gypsum-PSET is the preshower strip-road electron tagger of the Level-1
electron trigger ASIC. Every bunch crossing it finds the clusters of one or
two strips in a preshower module's 512-strip hit map, holds the cluster list
in an SRAM delay line for the calorimeter latency, and for each calorimeter
cluster picks the X-Y cluster pair closest to the projected road. It is one
flat hardened level, `pset`, with eight SRAM macros, on sky130hd at
80.16 MHz under the long-life (aging-derated) grade.

![pset after routing](runs/r23_routed.png)

Run r23 after routing: an L outline with the link receiver's notch (empty)
in the north-east, both lanes' tables stacked on the west side with the
lane logic in the column beside them, the four delay-line SRAMs in the
south-east arm and the finders' band under the notch. The route is clean:
the detailed router ended with no marker, and sign-off's DRC and LVS pass.

## Targets and results

Figures come from run r23 unless a row says otherwise: the RTL of commit
b061fea through the flow of commit 6274fab on the 30% outline, from
placement on (`make route NUM_CORES=8`, then `make gds NUM_CORES=14`,
which runs the routed ECO: drivers sized on the extracted wires, repair,
its route, one antenna round and fill), the hand-off views rebuilt from it
(`make handoff-views`), the whole sign-off run on its database and GDS
(`signoff run signoff/pset.toml -j 10 --record`) and `make -k
design-checks CHAINS_EXPECTED=1` (record: `runs/r23_eco.rst`). The block is
**not signed off**. The whole run ended in SIGNOFF OPEN: 27 checks passed,
and antenna, electrical and goals are open, each listed in
`signoff/pending`, as are the project's own misses.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at ss 1.60 V 100 C with OCV, aging and 0.37 ns uncertainty | 12.475 ns, slack >= 0 | +0.120 ns at sign-off, the worst of both modes (estimate, the SRAMs' views are typical only; r22 +0.048 ns) | r23 |
| scan shift, setup at ss | 40 ns, slack >= 0 | met at sign-off (+1.004 ns) | r23 |
| hold at ss, tt and ff | >= 0 | +0.076 ns, the worst of both modes and all corners; func +0.455, +0.182 and +0.076 ns | r23 |
| recovery and removal at ss | >= 0 | met at sign-off | r23 |
| calorimeter clusters per crossing | >= 4 | 4.0 | r23, bench `test=workload` |
| pair scores per cycle | >= 50 | 50 | r23, bench `test=workload` |
| latency, calorimeter pin register to candidate register | <= 10 cycles | 9 | r23, bench (all runs) |
| line and branch coverage | 90% | 99.32% and 99.11% (eighteen scenarios) | r23, `signoff` coverage |
| mutants caught | 85% of all, 70% in control | 28 of 30 (93.3%), 20 of 20; survivors 3 and 30 | r23, `signoff` mutants |
| surviving mutants proved equivalent | each one | 2 of 2: `pset_lane_score.sv:175` by `mutants/unkept_score`, `pset_cdc_handshake.sv:146` by `mutants/seen_low` (assumes a `clk_core` edge in every `clk_fabric` period); the `abandoned` proof of `pset_cdc_handshake.sv:155` also holds | r23, `make check-mutants` |
| timing exceptions match their reasons | each one | all ten, in both modes | r23, `make check-exceptions` |
| cells | about 35,000 (locked size 70,000) | 55,788 synthesized | r23 |
| starting utilization | 45% | 30.0% (miss, listed as pending: 45% does not route) | r07, r11, r13, project check |
| die area (bounding box) | <= 3.903 mm2 | 4.112 mm2, 2168.90 x 1895.84 um (miss, listed as pending) | r23, `signoff` goals |
| scan | 16 chains, core chains balanced | 15 core chains of 326 or 327, fabric chain of 141, all shifted through | r23, `make check-scan` |
| clock insertion delay, ss with max RC | <= 3.5 ns | 3.469 ns at the latest sink (r22 3.455 ns) | r23, `make check-clock` |
| clock-pin slew, tt | <= 150 ps | 136.43 ps at the worst pin, with the ECO's buffers on two clock-gate nets | r23, `signoff` clocks |
| port-register skew, ss | <= 0.5 ns | 0.331 ns for `clk_core` | r23, `signoff` clocks |
| clock trunk on met4/met5 at double width | >= 95% | 86.0% of 32.6 mm (miss; r22 87.7%); pin access on met1 to met3 alone is over 5%; every trunk net has the rule; 20 signal or leaf nets with wire above met4 | r23, `make check-trunk` |
| global route overflow | 0 before detailed routing | 262 tracks by the router's congestion report after the trees (miss; cleared by the detailed router) | r23 |
| detailed-route markers | 0 | 0 after the antenna round's fourteen iterations (route: 0 after sixteen) | r23 |
| static IR drop per rail | <= 3% | met, 0.072% at 135.3 mW, fed over every met5 pin shape (estimate, typical SRAM views) | r23, `signoff` ir |
| slew and capacitance | 0.9 ns, library limits | 525 and 10 pins over at ss, worst a buffer input at 2.682 ns and an SRAM read output at 116.1 fF (miss; r22 1,196 and 21) | r23, `signoff` electrical |
| DRC, LVS, antennas | clean | DRC clean, LVS clean, 52 antenna nets (miss; r22 42) | r23 |
| no control output unknown after reset (four-state) | none | none | r23, `make check-reset` |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`, R1 to R38, with R28 open), the full RTL
(commit b061fea, which mends crossings of one cycle and register writes
under a stuck `bx_start`), the reference model and the self-checking
testbench with twelve runs of eighteen scenarios, the constraints of both
modes and the check of their exceptions, the flow from synthesis to GDS
with a clean detailed route, DRC and LVS (r21, r23), the routed ECO (r22,
r23), the designed clock trees
(insertion delay at the slow corner with max RC, port-register skew and
hold pass), the hand-off views (`make handoff`, with the LEF abstract of
the L and the slow-corner model committed in `views/`, rebuilt from r23),
the integration notes (`doc/integration.rst`), the proofs of the surviving
mutants (`make check-mutants`), and CI.

Open: closure. The requirement of a 45% starting utilization does not
route with this netlist: three arrangements failed there at global route
right after placement, and at 38% the global route still overflowed by
about 14,000 tracks after scan and the trees (r11). The flow therefore
starts at 30%, and both the utilization and the die area, 5.4% over its
goal, are listed as pending. The RTL change in the lanes that the
fallback allows has not been made.

r23 (`runs/r23_eco.rst`) redoes placement, the trees, the route and the
routed ECO with two changes. Each tie load now has a tie cell of its own,
which took away the one tie net that spanned the delay line. And the ECO
sizes drivers on the extracted wires before `repair_design`, since a net
whose driver is only resized keeps its routed wire, while the resizer
judged it by a Steiner tree. On the r23 route the sizing took the pins over
the slew limit from 3,502 to 647 before the repair. The whole sign-off run
passes setup (+0.120 ns), hold (+0.076 ns) and the clock checks, and the
pins over the slew and capacitance limits at ss fell from r22's 1,196 and
21 to 525 and 10. The antenna nets rose from 42 to 52, 45 of them at SRAM
pins, and the die area is still open. The misses left lie on nets that the
global router sent far round the crowded channels between the tables and
at the delay SRAMs' faces. Drawing those nets straight, in the routing
stage (r23a) or in the ECO, stalled the detailed route: 30,632 markers
after four iterations against 7,482. The channels need more room, which is
a floorplan change not yet made. The trunk's met4/met5 share stays a miss
(86.0%): the pin access on met1 to met3 at the trunk cells alone is over
the 5% that the limit leaves.

Also open: release 1.0, which waits for closure's final whole run. The
reviews of the floorplan (R17 to R25), of the clock entry (R26, R27) and
of the 30% outline (R28 to R38; R28, the lower delay SRAMs' write data
route, stays open) are in `doc/design_review.rst`. Earlier records:
`runs/r13_routed_pass.rst` (the last capped pass), `runs/r14_route_trial.rst`,
`runs/r15_route.rst`, `runs/r16_route.rst` (the first clean route), the
ECO trials `runs/r17_eco.rst` to `runs/r19_eco.rst`, r21's route
(`runs/r21_route.rst`) and r22's ECO (`runs/r22_eco.rst`).

Known weaknesses of the testbench and the design, not mended:

- A register access under regular framing takes eight `clk_fabric` cycles
  at worst, exactly the interface's bound.
- The model lets a register write land at the edge that registers the
  second of two `bx_start` cycles in a row, one edge earlier than the
  interface's rule (Ordering) and the RTL. The cluster of that cycle has a
  free pair, so only CONTROL, LATENCY and X-plane MASK writes show the
  difference, and a design that performed a WEIGHTS, PENALTY or Y-plane
  MASK write one edge early would pass.
- For a candidate with a free pair the bench checks the valid, the energy
  and the form of a word without a pair. It does not check that a found
  pair's score follows from its centres, the settings and the table words,
  or that the centres lie inside the road windows.
- The `double_start_write` scenario requires that the candidates pin at
  least three CONTROL and three LATENCY writes to the second cycle after two
  `bx_start` cycles in a row. The count depends on where the core sees each
  request against the framing, so the check is statistical. Run alone on
  seeds 1 to 30, the scenario pinned 4 to 11 CONTROL and 5 to 10 LATENCY
  writes.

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
A clean clone of commit 25e10ba, whose bench had fifteen scenarios, took
24 minutes on 4 threads. With eighteen, a clean clone of commit 9ef5075
took 32 minutes on 4 threads, beside a routed ECO on 14. A clean clone of commit e48aa06 took 36 minutes on 4 threads, beside the whole sign-off run on 10. Most of the
function part is sign-off's Verilator build of the bench and its mutant
runs. Synthesis runs as one job inside the flow's make, since the flow's
rule for the netlist and its SDC is not a grouped target and, under
`make ci`'s parallel jobs, ran Yosys twice at once on the same files.

Other targets: `make place`, `make cts`, `make route`, `make repair` (the routed ECO's repair and its route), `make eco` (its antenna rounds and fill), `make gds`,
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
