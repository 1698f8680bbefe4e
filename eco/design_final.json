{
  "top": "segfind",
  "files": [
    "build/final/src/rtl/segfind_pkg.sv",
    "build/final/src/rtl/reset_tree.sv",
    "build/final/src/rtl/sync_2ff.sv",
    "build/final/src/rtl/clock_gate.sv",
    "build/final/src/rtl/sram_2p_512x32.sv",
    "build/final/src/rtl/sram_2p_256x32.sv",
    "build/final/src/rtl/sram_1p_256x32.sv",
    "build/final/src/rtl/bx_port.sv",
    "build/final/src/rtl/hit_port.sv",
    "build/final/src/rtl/hit_writer.sv",
    "build/final/src/rtl/hit_bank.sv",
    "build/final/src/rtl/seed_finder.sv",
    "build/final/src/rtl/seed_queue.sv",
    "build/final/src/rtl/fanout.sv",
    "build/final/src/rtl/fit_lane.sv",
    "build/final/src/rtl/gain_table.sv",
    "build/final/src/rtl/ranking.sv",
    "build/final/src/rtl/ahb_slave.sv",
    "build/final/src/rtl/bridge_core.sv",
    "build/final/src/rtl/reg_block.sv",
    "build/final/src/rtl/segfind.sv"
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
      "build/final/src/model/segfind_model.sv",
      "build/final/src/tb/segfind_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +revision=final",
      "+test=velocity_workload +revision=final",
      "+test=velocity_registers +revision=final",
      "+test=velocity_fit +revision=final",
      "+test=velocity_write +revision=final +seed=6",
      "+test=velocity_resets +revision=final +seed=7",
      "+test=random +seed=1 +revision=final",
      "+test=random +seed=2 +lanes=2 +revision=final",
      "+test=registers,arbitration,overload,scrub_reset +revision=final",
      "+test=fit,ranking,bank_conflict,both_bins,other_bin_write,neighbour_write,finish_order +revision=final",
      "+test=core_reset,both_bins_reset +seed=3 +revision=final",
      "+test=fabric_reset,future_seed,bx_step_back +seed=4 +revision=final"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/final/src/model/segfind_model.sv",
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
