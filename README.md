# Gypsum-PSET

Gypsum-PSET is the preshower strip-road electron tagger of the Level-1
electron trigger ASIC. Every bunch crossing it finds the clusters of one or
two strips in a preshower module's 512-strip hit map, holds the cluster list
in an SRAM delay line for the calorimeter latency, and for each calorimeter
cluster picks the X-Y cluster pair closest to the projected road. It is one
flat hardened level, `pset`, with eight SRAM macros, on sky130hd at
80.16 MHz under the long-life (aging-derated) grade.

![pset after routing](runs/r21_routed.png)

Run r21 after routing: an L outline with the link receiver's notch (empty)
in the north-east, both lanes' tables stacked on the west side with the
lane logic in the column beside them, the four delay-line SRAMs in the
south-east arm and the finders' band under the notch. The route is clean:
the detailed router ended with no marker, and sign-off's DRC and LVS pass.

## Targets and results

Figures come from run r21 unless a row says otherwise: the RTL of commit
b061fea through the flow of commit a275080 on the 30% outline (`make place
NUM_CORES=10`, then `make route NUM_CORES=11`), with the routed ECO off
(`PSET_ECO=off`, the default, passes the routed database on unchanged; its
stages last ran in r19, on r16's route with the scripts of commits 015fe2a
and 91aa364, and run on any route with `PSET_ECO=on`), the hand-off views rebuilt from it (`make handoff-views`), the
whole sign-off run on its database and GDS (`signoff run signoff/pset.toml
-j 11 --record`) and `make -k design-checks CHAINS_EXPECTED=1` (record:
`runs/r21_route.rst`). The block is **not signed off**. The whole run ended
in SIGNOFF OPEN: 25 checks passed, and antenna, slack, clocks, electrical
and goals are open, each listed in `signoff/pending`, as are the project's
own misses.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at ss 1.60 V 100 C with OCV, aging and 0.37 ns uncertainty | 12.475 ns, slack >= 0 | -1.902 ns at sign-off, 105 of 11,517 endpoints, 97 of them behind one detoured net in lane 0's window logic (miss; estimate, the SRAMs' views are typical only; r16 -0.436 ns); +0.905 ns after the trees; -0.237 ns at global route | r21 |
| scan shift, setup at ss | 40 ns, slack >= 0 | -0.076 ns on one endpoint, a fabric read-data register from the core address register (miss; r16 -0.281 ns) | r21 |
| hold at ss, tt and ff | >= 0 | +0.462, +0.176 and +0.076 ns | r21 |
| recovery and removal at ss | >= 0 | +5.097 and +0.285 ns | r21 |
| calorimeter clusters per crossing | >= 4 | 4.0 | r21, bench `test=workload` |
| pair scores per cycle | >= 50 | 50 | r21, bench `test=workload` |
| latency, calorimeter pin register to candidate register | <= 10 cycles | 9 | r21, bench (all runs) |
| line and branch coverage | 90% | 99.32% and 99.11% | r21, `signoff` coverage |
| mutants caught | 85% of all, 70% in control | 28 of 30 (93.3%), 20 of 20 | r21, `signoff` mutants |
| surviving mutants proved equivalent | each one | 2 of 2: `pset_lane_score.sv:175` by `mutants/unkept_score`, `pset_cdc_handshake.sv:146` by `mutants/seen_low` (assumes a `clk_core` edge in every `clk_fabric` period); the `abandoned` proof of `pset_cdc_handshake.sv:155` also holds | r21, `make check-mutants` |
| timing exceptions match their reasons | each one | all ten, in both modes | r21, `make check-exceptions` |
| cells | about 35,000 (locked size 70,000) | 55,788 synthesized | r21 |
| starting utilization | 45% | 30.0% (miss, listed as pending: 45% does not route) | r07, r11, r13, project check |
| die area (bounding box) | <= 3.903 mm2 | 4.112 mm2, 2168.90 x 1895.84 um (miss, listed as pending) | r21, `signoff` goals |
| scan | 16 chains, core chains balanced | 15 core chains of 326 or 327, fabric chain of 141, all shifted through | r21, `make check-scan` |
| clock insertion delay, ss with max RC | <= 3.5 ns | 3.457 ns at the latest sink (r20 3.857 ns, r16 3.554 ns in its slow-corner model) | r21, `make check-clock` |
| clock-pin slew, tt | <= 150 ps | 158.37 ps, 8 of 5,033 pins over (miss; r16 153.08 ps) | r21, `signoff` clocks |
| port-register skew, ss | <= 0.5 ns | 0.199 ns, 0 of 387 port registers over (r16 0.396 ns) | r21, `signoff` clocks |
| clock trunk on met4/met5 at double width | >= 95% | 89.5% of 33.9 mm (miss; r16 88.0%); 11 signal or leaf nets with wire above met4 | r21, `make check-trunk` |
| global route overflow | 0 before detailed routing | 242 tracks by the router's congestion report after the trees (miss; cleared by the detailed router) | r21 |
| detailed-route markers | 0 | 0 after twelve iterations (r16 0 after 34) | r21 |
| static IR drop per rail | <= 3% | 0.072% at 135.3 mW, fed over every met5 pin shape (estimate, typical SRAM views) | r21, `signoff` ir |
| slew and capacitance | 0.9 ns, library limits | 3,349 and 118 pins over at ss, worst behind the same detoured net at 3.715 ns (miss; no routed ECO; r16 3,685 and 119) | r21, `signoff` electrical |
| DRC, LVS, antennas | clean | DRC clean (236 KLayout rules), LVS clean (198,157 instances, 68,280 nets), 189 antenna nets (miss; no routed ECO) | r21 |
| no control output unknown after reset (four-state) | none | none | r21, `make check-reset` |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`, R1 to R38, with R28 open), the full RTL
(commit b061fea, which mends crossings of one cycle and register writes
under a stuck `bx_start`), the reference model and the self-checking
testbench with twelve runs of eighteen scenarios, the constraints of both
modes and the check of their exceptions, the flow from synthesis to GDS
with a clean detailed route, DRC and LVS (r21), the designed clock trees
(insertion delay at the slow corner with max RC, port-register skew and
hold pass), the hand-off views (`make handoff`, with the LEF abstract of
the L and the slow-corner model committed in `views/`, rebuilt from r21),
the integration notes (`doc/integration.rst`), the proofs of the surviving
mutants (`make check-mutants`), and CI.

Open: closure. The requirement of a 45% starting utilization does not
route with this netlist: three arrangements failed there at global route
right after placement, and at 38% the global route still overflowed by
about 14,000 tracks after scan and the trees (r11). The flow therefore
starts at 30%, and both the utilization and the die area, 5.4% over its
goal, are listed as pending. The RTL change in the lanes that the
fallback allows has not been made.

r21 lays out the mended RTL with a new clock tree. The tree has 4 x 4
regions and four trunk inverters to every tap instead of six, taps that
serve leaf drivers within 300 um, a leg inverter for each input of a
quarter and a buffer at the stem's end (`flow/README.md`, Clock trees).
The clock insertion delay, which the check now measures with the kit's
maximum-RC extraction as sign-off's slow corner does, passes at 3.457 ns
(r16's tree: 3.554 ns in its slow-corner model). r20, the same flow with
the 4 x 4 regions alone, gave 3.857 ns, behind taps whose groups
straddled a lane's tables. The whole sign-off run on r21 leaves five checks
open, each listed in `signoff/pending`: 189 antenna nets, setup at ss
(-1.902 ns in func, -0.076 ns in shift), 3,349 pins over the slew limit
and 118 over their capacitance limit, the clock-pin slew at tt (158 ps
against 150), and the die area. The setup and slew misses are mostly one
net of lane 0's window logic that the detailed route drew round its
antenna diodes (0.470 pF); r20 routed the same net over 308 um and left
setup at -0.254 ns on its max-RC SPEF (OpenSTA, no sign-off run).

The routed ECO (`make repair`, `make eco`) would repair the antenna,
setup and electrical misses on extracted parasitics, but it has not ended
a run clean and stays off (`PSET_ECO=off`). Its last run, r19
(`runs/r19_eco.rst`, scripts of commits 015fe2a and 91aa364), worked on r16's route and
left setup at ss at +0.053 ns on OpenROAD's extraction and 24 antenna
nets, but its last route stopped after iteration 6 with 1,558 markers,
since the detailed router keeps the end iteration of the call before. The
route now names it each time; that has not run yet. The trunk's
met4/met5 share stays a miss (89.5%).

Also open: release 1.0, which waits for closure's final whole run. The
reviews of the floorplan (R17 to R25), of the clock entry (R26, R27) and
of the 30% outline (R28 to R38; R28, the lower delay SRAMs' write data
route, stays open) are in `doc/design_review.rst`. Earlier records:
`runs/r13_routed_pass.rst` (the last capped pass), `runs/r14_route_trial.rst`,
`runs/r15_route.rst`, `runs/r16_route.rst` (the first clean route) and the
ECO trials `runs/r17_eco.rst` to `runs/r19_eco.rst`.

Known weaknesses of the testbench and the design, not mended:

- A register access under regular framing takes eight `clk_fabric` cycles
  at worst, exactly the interface's bound.
- The model lets a register write land at the edge that registers the
  second of two `bx_start` cycles in a row, since the interface's general
  rule allows any edge that registers a crossing's first cycle. The RTL
  performs the write one edge later. The cluster of that cycle has a free
  pair, so only CONTROL, LATENCY and X-plane MASK writes show the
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
took 32 minutes on 4 threads, beside a routed ECO on 14. Most of the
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
