# Design checks

These scripts measure what `signoff` does not: the scan chains are flushed in simulation, the synthesized netlist is simulated in four states through reset, and the clock tree's insertion delay and trunk layers are read from the database. Each one prints a PASS or FAIL line per item and exits non-zero on any failure. A check that can't run (a missing database, a netlist that does not compile, a testbench that stops early) fails too.

| make target | script | input (make variable, default) | passes when |
|---|---|---|---|
| `check-scan` | `scan_shift.py`, `scan_shift_tb.sv` | `SCAN_DB`, `build/pset/final/6_final.odb` | all 16 chains shift a random pattern out after exactly their traced length, and every scan flop lies on one chain |
| `check-reset` | `reset_x.sh`, `reset_x_tb.sv` | `RESET_NETLIST`, `build/pset/synth/1_synth.v` | no output of the table below is X or Z after reset |
| `check-clock` | `clock_tree.tcl`, `slow_corner.tcl` | `CLOCK_DB`, `build/pset/final/6_final.odb` | the latest `clk_core` clock pin is reached within `INSERTION_LIMIT` (3.5 ns) |
| `check-trunk` | `clock_trunk.tcl`, `clock_network.tcl` | `CLOCK_DB` | at least 95% of the trunk's wire lies on met4 and met5 under a rule of double width and spacing, and no other net leaves met1 to met4 |
| `check-exceptions` | `timing_exceptions.tcl`, `slow_corner.tcl` | `EXCEPTIONS_DB`, `build/pset/final/6_final.odb` | in both modes every path exception covers at least one endpoint and only those its reason allows, and each case analysis holds at least one endpoint (see Timing exceptions) |
| `check` | `flow/scripts/check.tcl` | `CHECK_DB` | item `utilization/start`: the synthesized cell area fills 45% (within one point) of the core left by the notch, the SRAMs and their halos |

`make design-checks` runs the first five with their negative tests, and the mutant proofs. Every check runs on one thread, and on the full block the scan flush takes about 70 s, the reset simulation 12 s, the clock tree check 30 s from placement parasitics and the exception check about a minute a mode. Scratch files go to `build/checks/`.

## Scan shift

The netlist is written from the database with OpenROAD's `write_verilog`, without supply pins, and simulated in Icarus with the kit's cell models (`-DFUNCTIONAL`) and our quiet SRAM models. The chains are traced first, from each `scan_in` port through the SCD pins, buffers and inverters to the flop that drives `scan_out`. The testbench then holds `scan_enable` and `test_mode` at 1 and both resets inactive, runs both clocks at 40 ns, and drives a random bit into every chain each cycle. For each chain the script finds the smallest delay at which `scan_out` repeats `scan_in` over the last 128 cycles or more. That delay must equal the traced length, and the measured lengths must add up to the number of scan flops, so a chain that skips flops fails even though it shifts.

The flops get a unit clock-to-output delay (`-DUNIT_DELAY=#1`) while every other cell switches in zero time. Behind a clock tree this keeps a flop from seeing its neighbour's new value in the same time step. `--unit-delay=` (empty) gives the kit's zero-delay model.

Icarus rejects a netlist in which an instance and a net share a name, so the stitching step must name its buffers and their nets apart.

## Reset

Both resets are held low for eight `clk_fabric` cycles with both clocks running at their functional periods and every input idle. `rst_core_n` is then released between edges and `rst_fabric_n` just after a `clk_fabric` edge. From the fourth `clk_core` edge on, each output is sampled 24 times, just before each edge of its clock.

| output | clock |
|---|---|
| `cand0_valid`, `cand1_valid`, `cand0_word`, `cand1_word` | `clk_core` |
| `ahb_hreadyout`, `ahb_hresp`, `ahb_hrdata` | `clk_fabric` |

## Clock tree

The database is timed at the slow corner alone (`ss_100C_1v60` and the SRAMs' typical views), with `pset_func.sdc`, its OCV and aging derates, `clock_tree_built` set and propagated clocks. A routed database is extracted with the kit's maximum-RC rules (`rules.openrcx.sky130A.max.calibre`), as sign-off's slow corner is, and an unrouted one is estimated from placement, unless `PSET_SPEF` names a SPEF file to read. The sinks are the clock pins of every register and SRAM on `clk_core`, behind clock gates or not. The gates themselves are not counted, and the check fails if any connected SRAM clock pin is missing from the sinks. The report gives the late arrival at the earliest, latest and mean sink, their spread, and OpenSTA's clock skew between launch and capture.

The trunk is every `clk_core` net that drives clock buffers or inverters and nothing else. A net that drives registers, SRAMs or clock gates is a leaf, even when it also drives a buffer (such as the tree builder's balancing loads), because the global router gives it the signal layers. The report counts such nets. Wire length is summed per layer from the routed wires, and a length counts as drawn under the rule when its path carries the net's non-default rule.

## Timing exceptions

`check-exceptions` lists the endpoints that each exception of the SDC covers, in a session of its own for each mode (`PSET_MODE=func` or `shift`), and judges them against the reason written beside the exception. The database is loaded and timed as for the clock tree (slow corner alone, `clock_tree_built`, propagated clocks, the same choice of parasitics), with the mode's SDC. The parasitics set the slacks shown, not which paths an exception covers.

The SDC as read is first written out with `write_sdc`, and item `exceptions/MODE/sdc` passes only if it holds exactly the six path exceptions of `pset_common.sdc` and the mode's two `set_case_analysis` values, and no other exception (false or multicycle path, delay bound, disabled arc, clock group). A new exception therefore fails the check until it is given a criterion here. An SDC that is not read (for example when `signoff` is not on `PATH` and `sdc.tcl` can't be found) fails item `exceptions/MODE/input`.

A `set_max_delay` shows in the timer as a path-delay end, and the check asks for one path per endpoint from its `-from` to its `-to`. Every end must be a path-delay end. A `set_false_path -hold` removes the paths it names, so once the bounds are done the check first makes sure that no hold path of that kind is timed, then takes the exception out (`unset_path_exceptions -hold`) and lists the hold paths that appear, unconstrained ones included. Their slacks are not shown. In func mode the two clocks have no common period and the timer warns (STA-1010) on every such search, and the check suppresses that warning. For a case analysis, the check takes the constant out and back in, and the pins that are no longer constant without it are the pins it holds. Its endpoints are the timing-check pins among them and the endpoints behind them, found through every arc.

For a crossing exception, each endpoint's start points are the start points of its fan-in that are clocked by the launching clock (a register's clock pin, or an input port whose input delay names that clock). A search from each such start point to the capturing clock confirms the pair. An endpoint with no confirmed start point fails the item, because its paths can't be judged. A start-end pair is allowed when one of these holds:

| the pair | from the RTL and the SDC |
|---|---|
| it starts on a held register | `u_cdc`'s only registers without a reset: `held_address` (14), `held_write` (1) and `held_write_data` (32) on the fabric side and `held_read_data` (32) on the core side, 79 in all. Synthesis names three of them after the ports they drive (`core_address`, `core_write_data`, `fabric_read_data`). They stay stable while the other side samples them |
| it ends on the D pin of a synchronizer's first stage | `stage1` of `u_request_sync`, `u_core_down_core_sync`, `u_acknowledge_sync` and `u_core_down_sync` |
| it ends on the asynchronous set of `u_cdc.core_down_flag` | in func mode the core reset (`u_reset_sync.stage2`, on `clk_core`) sets the flag, a `clk_fabric` register, and `u_core_down_sync` carries it into the fabric domain |

Any other pair fails, and so does a path between two registers outside `u_cdc`. The rule is tighter than "starts or ends in `u_cdc`": a path from another register of the unit (`settle_q`, `pending`, `acknowledge_q`) that reaches the other domain without a synchronizer fails too.

For the `rst_core_n` exceptions each endpoint is sorted by its Liberty checks: an asynchronous pin has recovery and removal checks, a data pin has setup and hold checks (D, SCD, SCE, DE, a clock gate's GATE, the SRAM pins), and a register's clock pin, an output port or any other pin is neither.

- func (`test_mode` 0, the core reset goes through its synchronizer): only the RESET_B pins of `u_reset_sync.stage1` and `stage2` may be covered.
- shift (`test_mode` 1 bypasses the synchronizer): only asynchronous pins of `clk_core` registers (`u_reset_sync` included) and of `u_cdc.core_down_flag` may be covered. The flag is the one `clk_fabric` register that the RTL sets with the core reset. The asynchronous pin of any other `clk_fabric` register, a data pin, a clock pin or a port fails the item.
- In both modes the input of a gate whose outputs the case analysis holds constant is allowed, because the path ends there without a check. In func mode this is the bypass gate of `pset_reset_sync` (`_1410_/A` in r09's netlist, a NAND2 with `test_mode` on its other input), where the timer ends the `rst_core_n` paths.

The check fails before the items if the database does not hold the units that the rules name: 79 held registers, four synchronizer first stages, one `core_down_flag` and two `u_reset_sync` registers. It also fails on a missing database, SDC, SRAM view or `PSET_WORK`, and if the timer finds no endpoint. An exception that covers no endpoint in a mode fails its item.

Each item prints the exception as written out, its endpoint count by pin, the worst slack (bounds only) and three examples. An `INFO exceptions/MODE/total` line gives the distinct endpoints under the six path exceptions against all endpoints in the timer's list. That list also holds the unloaded Q_N outputs and the pins where the case analysis ends a path, so the line also counts the timing checks and output ports in it. The full list, with the start points of every crossing endpoint, goes to `build/checks/timing_exceptions_DB_MODE.txt`. On the tree stage's database each mode takes about 55 s on one thread.

## Negative tests

| target | bad input | expected failures |
|---|---|---|
| `check-scan-broken` | the stitched netlist with the SCD pin of chain 5's middle flop left open, and the SCD nets of two flops of chain 9 swapped | `scan/trace`, `scan/chain5`, `scan/coverage` |
| `check-reset-broken` | the synthesized netlist with the `ahb_hresp` register's reset tied off and its D pin fed from its own Q | `reset/ahb_hresp` |
| `check-clock-broken` | the database with every `clk_core` clock buffer resized to `clkbuf_1` and the wires removed, timed from placement against `BROKEN_INSERTION_LIMIT` (default 3.5 ns) | `clock/insertion` |
| `check-trunk-broken` | the database with its longest trunk nets (a quarter of the trunk by pin spread) taken off their rule and redrawn on met2 | `trunk/layers`, `trunk/rule` |
| `check-exceptions-broken` | the database with the D pin of `framed_q` (`clk_core`) moved to the output net of `u_ahb_slave`'s `state[0]` register (`clk_fabric`), a new crossing between two registers outside `u_cdc`, wires removed. Checked in both modes | `exceptions/func/crossing_max_fabric_core`, `exceptions/func/crossing_hold_fabric_core`, and the same two in shift |

Each target passes only if its check exits non-zero and reports every expected failure. A swap inside one chain leaves a shorter chain that still shifts and a loop of flops that no chain reaches, so it shows up in the trace and in the coverage count, not in the chain's own line.

## Mutant proofs

The mutant check of `signoff` leaves mutants standing that no bench run can catch, so we prove each one equivalent to the RTL instead. On the current RTL its draw leaves the first two below; the third, `abandoned`, stood in earlier draws and its proof is kept. For every proof, `mutate.py` writes a copy of the mutated module from the committed RTL with its one line changed, `model.tcl` joins the RTL and the copy in a miter with Yosys, and `prove.py` runs ABC on the miter's AIGER model. Everything is written to `build/checks/mutants/`, and no mutated RTL is kept in the repository.

| make target | script | input (make variable, default) | passes when |
|---|---|---|---|
| `check-mutants` | `mutants/prove.py`, `mutants/mutate.py`, `mutants/model.tcl`, `mutants/score_miter.sv`, `mutants/handshake_miter.sv`, `mutants/gate_cell.v` | `rtl/`, `MUTANT_TIMEOUT` (300 s per proof) | ABC proves all three mutants below equivalent to the RTL |

A proof passes only on ABC's proof of the property (`PASS` line). A counterexample (`FAIL`), an undecided proof or a time-out (`UNDECIDED`), and a missing tool, a crash or a mutation line that is no longer in the RTL (`ERROR`) all fail it.

| item | mutant | units in the miter, compared at | ABC commands | assumption |
|---|---|---|---|---|
| `mutants/unkept_score` | `rtl/pset_lane_score.sv:175`, bit 9 of the all-ones score of an unkept pair inverted (pair 2,3 of `u_lane1`, 0xFDFF) | `pset_lane_score` and `pset_lane_select` of one lane, at `cand_valid` and `cand_word` | `scorr; dc2; int` | none |
| `mutants/seen_low` | `rtl/pset_cdc_handshake.sv:146`, `seen_low` stuck at 1 in `core_request` | `pset_ahb_slave`, `pset_cdc_handshake`, `pset_config` and `pset_reset_sync`, at the AHB outputs and every output of `pset_config` that leaves the path | `dprove` | a rising `clk_core` edge in every `clk_fabric` period |
| `mutants/abandoned` | `rtl/pset_cdc_handshake.sv:155`, `abandoned` stuck at 0 in `core_write` | the same units and outputs as `mutants/seen_low` | `dprove` | none |

The reasons are short. A kept pair scores at most 2 x 15 x 2047 + 255 = 61665, below the mutated 0xFDFF (65023), so an unkept pair still loses to every kept one, and with no pair kept (`found` low) the candidate word does not depend on the winner. After a core reset a stale request is held off by `core_down_core_sync` until the fabric clears the flag, which it does only after its request has been low, so `seen_low` is already set when the next request arrives. `abandoned` rises only while an access is pending, when `core_request` is low and `table_load` is off, and a pending register write finishes before it can rise.

Both copies start with every flop at zero and both resets asserted for the first three solver steps. From then on every input is free and shared by the two copies, including the reset pins, `scan_enable` and `test_mode`. The score miter has one clock that toggles on every solver step, and all inputs of the score unit are free (valid flag, centres, kept flags, expected centres, energy, weights and penalty). The handshake miter leaves `clk_core` and `clk_fabric` free and independent, together with every AHB input. The proofs cover only the units listed. The rest of the design is left as free inputs, which are `crossing_start`, `previous_start`, `framing_error`, `plane_error`, `mask_read_data` and both table read words at the configuration block, and the score unit's inputs in the lane. Free inputs stand for anything the rest of the design can drive, because the compared outputs are equal up to the first difference.

The `seen_low` proof rests on a written assumption, that every `clk_fabric` period contains a rising `clk_core` edge (both may fall on the same solver step). The specified clocks meet it, since the 12.475 ns period of `clk_core` is shorter than the 20 ns of `clk_fabric`. Without it the mutant does change an output (`mutants/seen_low_free_clocks` below). A core clock slower than the fabric clock can miss the low phase of the request after a core reset, and the mutant then performs a request that the RTL holds off. Any mode that runs `clk_core` slower than `clk_fabric` voids this proof.

Note that no bench run ever drives `abandoned` to 1. It needs a fabric reset that drops the request while a table access is in flight, and none of the twelve bench runs (eighteen scenarios) does that, so the abandoned-access path is covered by the `abandoned` proof alone and not by simulation.

`make check-mutants-broken` runs the same set-ups on mutants that do change an output. Each target passes only if its item ends in `FAIL`, which means ABC found a trace where the outputs differ. An `UNDECIDED` or `ERROR` line fails it too.

| target | bad input | expected failure |
|---|---|---|
| `mutant-unkept-score-broken` | bit 15 of the same constant inverted (0x7FFF), which a kept pair can exceed | `mutants/unkept_score_bit15` |
| `mutant-seen-low-broken` | `seen_low` stuck at 0 in `core_request`, with the clock assumption | `mutants/seen_low_stuck_0` |
| `mutant-seen-low-free-clocks` | the `seen_low` mutant itself, without the clock assumption | `mutants/seen_low_free_clocks` |
| `mutant-abandoned-broken` | `abandoned` inverted in `core_write` | `mutants/abandoned_inverted` |

Every proof runs on one thread, and `make -j2` runs two at a time. Measured on the RTL of b061fea, beside a sign-off run:

| item | result | time |
|---|---|---|
| `mutants/unkept_score` | proved | 32 s |
| `mutants/seen_low` | proved | 35 s |
| `mutants/abandoned` | proved | 36 s |
| `mutants/unkept_score_bit15` | differs at solver step 15 | 21 s |
| `mutants/seen_low_stuck_0` | differs at solver step 19 | 26 s |
| `mutants/seen_low_free_clocks` | differs at solver step 19 | 40 s |
| `mutants/abandoned_inverted` | differs at solver step 20 | 56 s |

`make check-mutants` takes about 90 s on its own and 50 s with `-j2`, and `make check-mutants-broken` about 130 s and 75 s.
