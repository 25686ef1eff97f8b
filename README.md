# Gypsum-PSET

Gypsum-PSET is the preshower strip-road electron tagger of the Level-1
electron trigger ASIC. Every bunch crossing it finds the clusters of one or
two strips in a preshower module's 512-strip hit map, holds the cluster list
in an SRAM delay line for the calorimeter latency, and for each calorimeter
cluster picks the X-Y cluster pair closest to the projected road. It is one
flat hardened level, `pset`, with eight SRAM macros, on sky130hd at
80.16 MHz under the long-life (aging-derated) grade.

![pset after routing](runs/r06_routed.png)

Run r06 after routing: an L outline with the link receiver's notch in the
north-east, both lanes' tables stacked on the west side and the four
delay-line SRAMs in the south-east arm. The route is a dirty one, with
wires across the SRAMs and into the notch where the global router had no
room left.

## Targets and results

Figures come from run r06 unless a row says otherwise: the flow of commit
1494346 on the RTL of commit 818909b, which is frozen, and the whole
sign-off run on its database and GDS (records in `runs/`). Later commits
change documents only. The block is **not signed off**. The whole run ends
in SIGNOFF FAIL without the pending list and in SIGNOFF OPEN (23 passed,
7 open) with it (`signoff/pending`), since every failing check and each of
the project's own misses has a row there.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at ss 1.60 V 100 C with OCV, aging and 0.37 ns uncertainty | 12.475 ns, slack >= 0 | -9.428 ns at sign-off, 879 of 10,650 endpoints (miss); +0.063 ns after placement; -1.793 ns after the tree | r06 |
| hold at ss, tt and ff | >= 0 | -0.067, -0.076 and -0.046 ns at sign-off (miss) | r06 |
| calorimeter clusters per crossing | >= 4 | 4.0 | r06, bench `test=workload` |
| pair scores per cycle | >= 50 | 50 | r06, bench `test=workload` |
| latency, calorimeter pin register to candidate register | <= 10 cycles | 9 | r06, bench (all runs) |
| line and branch coverage | 90% | 99.32% and 99.10% | r06, `signoff` coverage |
| mutants caught | 85% of all, 70% in control | 27 of 30 (90%), 20 of 20 | r06, `signoff` mutants |
| cells | about 35,000 (locked size 70,000) | 55,637 synthesized; 65,977 placed after the trees | r06 |
| starting utilization | 45% | 45.0% | r06, project check |
| scan | 16 chains, core chains balanced | 15 core chains of 326 or 327, fabric chain of 141, all shifted through | r06, `make check-scan` |
| clock insertion delay, ss | <= 3.5 ns | 6.018 ns at the latest sink (miss) | r06, `make check-clock` |
| clock-pin slew, tt | <= 150 ps | 500 of 5,033 pins over, worst 725 ps (miss) | r06, `signoff` clocks |
| clock trunk on met4/met5 at double width | >= 95% | 57.2% (miss) | r06, `make check-trunk` |
| global route overflow | 0 before detailed routing | 142,457 tracks (miss) | r06 |
| static IR drop per rail | <= 3% | 0.07% at 136.1 mW, fed over every met5 pin shape (estimate, typical SRAM views) | r06, `signoff` ir |
| DRC, LVS, antennas | clean | 28 DRC rules broken, 1,072 shorts, 1,907 antenna nets (miss) | r06 |
| no control output unknown after reset (four-state) | none | none | r06, `make check-reset` |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`, R1 to R16), the full RTL, frozen at commit
818909b (outline 1941.66 x 2010.08 um, 3.903 mm2, the L 2.894 mm2), the
reference model and the self-checking testbench with its twelve runs, the
constraints of both modes, the flow from synthesis to GDS, CI, and the
first full pass (r06): a routed GDS, the whole sign-off run in both modes
at all three corners with its figures in `runs/signoff.csv`, and every
miss listed in `signoff/pending`.

Open: closure. The route is dirty because the global router overflows at
the 45% outline. Trials in r06 put the design far from a clean global route
there (68,403 overflowing tracks before the trees with plain placement),
and placement settings, seeded placement or a lighter netlist do not close
the gap. A 38% outline cut that to 6,597, but the whole flow there still
reached 62,892 after its placement, scan, repair and trees, and most of
that came from routability-driven placement (46,717 with that mode alone,
10,842 with timing-driven placement alone). The next steps are global
placement without the routability mode and trees that need far fewer hold
buffers, then an
arrangement with less routing across the macros (the lower delay SRAMs'
write faces first), less routing demand from the lanes' logic, or a
decision on the 45% target by the owner of the requirements.
The detailed router must also be kept off met5 for signals (623 mm there in
r06), and the trees miss insertion delay, clock-pin slew and port skew
before routing. `make signoff` runs every stage, the sign-off and the
design checks, and stops at routing unless `PSET_ROUTE_OVERFLOW=allow` is
given.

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
`signoff run signoff/pset.toml --early` on the placed database. It took 25
minutes on 4 threads on commit 1494346 while routing shared the machine,
15 of them in the bench, coverage and mutant runs, which run in parallel.

Other targets: `make place`, `make cts`, `make route`, `make gds`,
`make signoff` (every stage, the whole sign-off and the design checks),
`make design-checks`, `make picture`, `make routed-picture`, `make congestion-picture` and `make check`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model, and quiet simulation models of the kit's SRAMs |
| `tb/` | self-checking top-level testbench |
| `flow/` | constraints by mode, ORFS synthesis settings and the OpenROAD stage scripts |
| `checks/` | the project's own design checks (scan shift, reset, clock insertion, trunk layers) |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |

`pset` is one flat level, so no flat timing across a hierarchy is needed.
