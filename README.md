# Gypsum-PSET

Gypsum-PSET is the preshower strip-road electron tagger of the Level-1
electron trigger ASIC. Every bunch crossing it finds the clusters of one or
two strips in a preshower module's 512-strip hit map, holds the cluster list
in an SRAM delay line for the calorimeter latency, and for each calorimeter
cluster picks the X-Y cluster pair closest to the projected road. It is one
flat hardened level, `pset`, with eight SRAM macros, on sky130hd at
80.16 MHz under the long-life (aging-derated) grade.

![pset after the clock trees](runs/r05_placed.png)

Run r05 after the clock trees: an L outline with the link receiver's notch
in the north-east, both lanes' tables stacked on the west side and the four
delay-line SRAMs in the south-east arm.

## Targets and results

Figures come from the runs and commits that each row names. Run r05 is the
flow of commit 0ff0116 on the RTL of commit 818909b, which is frozen. Later
commits changed the floorplan after what r05 showed: bands of 30.5 um
instead of 30.0 (205c541), a placement blockage in the delay-SRAM gap
(82507cf), pins on their tracks (717ffcc) and a legalization after global
placement (de31578). The block is **not signed off**. `signoff` has run its
function checks (lock, design, bench, coverage, mutants) and its early
constraint checks in CI, and its structure, equivalence, RTL comparison,
crossings, size and gate-level simulation checks on the r05 database after
the trees, which all pass. The whole sign-off run has not been made,
because the first routed pass has not reached a GDS (r05, below).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at ss 1.60 V 100 C with OCV, aging and 0.37 ns uncertainty | 12.475 ns, slack >= 0 | -0.589 ns after placement; -3.788 ns after the tree (placement parasitics); -7.022 ns at global route | r05 |
| hold at ss and ff | >= 0 | +0.099 ns after the tree (both corners loaded); -0.393 ns at global route | r05 |
| calorimeter clusters per crossing | >= 4 | 4.0 | CI on 717ffcc, bench `test=workload` |
| pair scores per cycle | >= 50 | 50 | CI on 717ffcc, bench `test=workload` |
| latency, calorimeter pin register to candidate register | <= 10 cycles | 9 | CI on 717ffcc, bench (all runs) |
| line and branch coverage | 90% | 99.32% and 99.10% | CI on 717ffcc, `signoff --only coverage` |
| mutants caught | 85% of all, 70% in control | 27 of 30 (90%), 20 of 20 | CI on 717ffcc, `signoff --only mutants` |
| cells | about 35,000 (locked size 70,000) | 55,682 synthesized (r01); 65,148 after the trees and antenna diodes | r01, r05 |
| starting utilization | 45% | 45.0% | r05, project check |
| scan | 16 chains, core chains balanced | 15 core chains of 326 or 327, fabric chain of 136 | r03, project check |
| clock insertion delay, ss | <= 3.5 ns | 5.10 ns at the latest gated register (miss) | r05, tree stage report |
| clock-pin slew, tt | <= 150 ps | 244 of 5,096 pins over, worst 0.446 ns (miss) | r05, clock report |
| clock trunk on met4/met5 at double width | >= 95% | not routed | open |
| global route overflow | 0 before detailed routing | 132,487 tracks (miss) | r05 |
| static IR drop per rail | <= 3% | not run | open |
| DRC, LVS, antennas | clean | not run; the detailed router counted 315,367 violations at 30% of its first iteration before it was stopped | r05 |
| no control output unknown after reset (four-state) | none | none | CI on 717ffcc, `make check-reset` |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`, R1 to R16), the full RTL, frozen at commit
818909b (outline 1941.66 x 2010.08 um, 3.903 mm2, the L 2.894 mm2, with the
flow of commit 82507cf), the
reference model and the self-checking testbench with its twelve runs, the
constraints of both modes, the flow through placement and CI. The four
cases of the second review are settled: a fabric reset of any length is
now safe (R13, a design fix), missing strip maps are written as empty
entries (R14), tables are undefined after a core reset (R15, a
specification rule) and a short core reset never lets an ERROR write
through (R16).

Open: the first full pass. Routing does not close at the 45% outline (r04):
the placer spreads each lane around its tables and into the arm, and the
global router then runs nets straight across the SRAMs, whose obstructions
cover met1 to met4. Trials with routability-driven placement, denser met4
tracks, lighter adjustments and narrower bands cut the overflow of the r03
netlist from 154,854 to 63,736 tracks, but the clock trees and 1,505 hold
buffers bring r05 back to 132,487. The trees also miss insertion delay
(5.10 ns against 3.5 ns at ss), and legalization after the hold buffers
leaves setup at -3.8 ns. r05 went on towards detailed routing with the
overflow, as a dirty first pass. Antenna repair's reroute did not end
within an hour, and the detailed router first stopped on pins off the
manufacturing grid, which the floorplan now puts on their tracks. Its GDS,
the whole sign-off run in both modes, the trunk-layer figure, IR drop, DRC
and LVS are still to come, and signoff/pending has no rows yet.
`make signoff` runs every stage, the sign-off and the design checks, and
stops at routing unless `PSET_ROUTE_OVERFLOW=allow` is given.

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
`signoff run signoff/pset.toml --early` on the placed database. It took 42
minutes on 4 threads on commit 717ffcc while other runs shared the machine,
27 of them in the bench, coverage and mutant runs, which run in parallel.
That is over the 20 minutes that CI aims at, and the steps were not timed
on a quiet machine.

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
