{
  "top": "segfind",
  "files": [
    "rtl/segfind_pkg.sv",
    "rtl/reset_tree.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/bx_port.sv",
    "rtl/hit_port.sv",
    "rtl/hit_writer.sv",
    "rtl/hit_bank.sv",
    "rtl/seed_finder.sv",
    "rtl/seed_queue.sv",
    "rtl/fanout.sv",
    "rtl/fit_lane.sv",
    "rtl/gain_table.sv",
    "rtl/ranking.sv",
    "rtl/ahb_slave.sv",
    "rtl/bridge_core.sv",
    "rtl/reg_block.sv",
    "rtl/segfind.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "fabric_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "segfind_tb",
    "files": [
      "model/segfind_model.sv",
      "tb/segfind_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +lanes=2",
      "+test=registers,scrub_reset",
      "+test=arbitration,overload",
      "+test=fit,both_bins,other_bin_write,finish_order",
      "+test=ranking,future_seed,bx_step_back",
      "+test=wrap",
      "+test=core_reset,both_bins_reset +seed=3",
      "+test=fabric_reset +seed=4",
      "+test=both_resets +seed=5",
      "+test=bank_conflict,neighbour_write"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/segfind_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/segfind_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_kseed",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
