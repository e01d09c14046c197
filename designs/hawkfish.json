{
  "top": "hawkfish",
  "files": [
    "build/src/rtl/hf_clock_gate.sv",
    "build/src/rtl/hf_reset_sync.sv",
    "build/src/rtl/hf_sram_512x16.sv",
    "build/src/rtl/hf_sram_512x64.sv",
    "build/src/rtl/bs_lane.sv",
    "build/src/rtl/bs_kernel.sv",
    "build/src/rtl/bs_window.sv",
    "build/src/rtl/bs_hist_buffer.sv",
    "build/src/rtl/bin_slice.sv",
    "build/src/rtl/hf_input.sv",
    "build/src/rtl/hf_seed_detect.sv",
    "build/src/rtl/hf_seed_buffer.sv",
    "build/src/rtl/hf_regs.sv",
    "build/src/rtl/hf_config.sv",
    "build/src/rtl/hf_merge.sv",
    "build/src/rtl/hawkfish.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "clk_axi",
      "period_ns": 17.36,
      "target_ns": 17.36
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hawkfish_tb",
    "files": [
      "build/src/model/hf_model.sv",
      "build/src/tb/hawkfish_tb_pkg.sv",
      "build/src/tb/hawkfish_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=registers",
      "+test=raster",
      "+test=borders",
      "+test=halo",
      "+test=tables",
      "+test=beats",
      "+test=commit_reset",
      "+test=reset_edge"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/src/model/hf_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "bin_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hawkfish_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
