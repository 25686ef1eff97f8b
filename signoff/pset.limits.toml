# Gypsum-PSET, the specification's limits for the level pset (the whole block)
kind = "block"
kit = "sky130hd"
cells = 70000                      # twice the planned 35,000 placed cells

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[power]
macro_mw = { "sky130_sram_1kbyte_1rw1r_32x256_8" = 10.0, "sky130_sram_2kbyte_1rw1r_32x512_8" = 10.0 }

[routing]
top_layer = "met5"                 # signals stop at met4; only the clock trunks use met5
top_supply_layer = "met5"

[timing]
max_slew_ns = 0.9                  # data nets; clock paths are capped at 0.45 ns in the SDC
max_delay_ns = 10.0                # crossings between clk_fabric and clk_core, and the reset inputs

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.475                 # 80.16 MHz, two cycles per bunch crossing
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz on both clocks
uncertainty_ns = [0.05, 0.37]

[[timing.port]]
name = "strip_*"
modes = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = "bx_*"
modes = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = "calo*"
modes = ["func"]
input_ns = [0.0, 6.2]

[[timing.port]]
name = "cand*"
modes = ["func"]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]             # half the shift period for the tester

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

[[goal]]
figure = "bench_calo_per_crossing"     # FIGURE calo_per_crossing, from the sustained workload
min = 4.0

[[goal]]
figure = "bench_max_latency_cycles"    # FIGURE latency_cycles, the longest seen in a run
max = 10

[[goal]]
figure = "bench_pair_scores_per_cycle" # FIGURE pair_scores_per_cycle; 50 at five kept clusters
min = 50.0

[[goal]]
figure = "die_area_um2"                # bounding box of the L at RTL freeze, 1941.66 x 2010.08 um at 45% starting utilization
max = 3903000.0
