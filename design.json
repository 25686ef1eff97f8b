{
  "top": "pset",
  "files": [
    "rtl/pset_pkg.sv",
    "rtl/pset_clock_gate.sv",
    "rtl/pset_sync.sv",
    "rtl/pset_reset_sync.sv",
    "rtl/pset_sram_256x32.sv",
    "rtl/pset_sram_512x32.sv",
    "rtl/pset_mask.sv",
    "rtl/pset_cluster_finder.sv",
    "rtl/pset_delay_line.sv",
    "rtl/pset_lane_window.sv",
    "rtl/pset_lane_score.sv",
    "rtl/pset_lane_select.sv",
    "rtl/pset_lane.sv",
    "rtl/pset_config.sv",
    "rtl/pset_ahb_slave.sv",
    "rtl/pset_cdc_handshake.sv",
    "rtl/pset.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.475, "target_ns": 12.475},
    {"port": "clk_fabric", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fabric_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pset_tb",
    "files": ["model/pset_model.sv", "tb/pset_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=clusters",
      "+test=config",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=bypass,latency",
      "+test=ahb",
      "+test=short_fabric_reset",
      "+test=missing_map",
      "+test=core_reset_tables",
      "+test=short_core_reset",
      "+test=short_crossing,triple_start,stuck_start,free_pair,double_start_write,no_crossing"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pset_model.sv",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["flow/constraints/pset_func.sdc"]
  },
  "goal": {"figure": "bench_pair_scores_per_cycle", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": [
      "ABC130 fast cluster finder and correlator note, section 2 (cluster search from both row ends)",
      "ABCStar front-end chip paper, section 2.5 (cluster finder)"
    ]
  }
}
