{
  "top": "bin_slice",
  "files": [
    "rtl/hf_clock_gate.sv",
    "rtl/hf_sram_512x64.sv",
    "rtl/bs_lane.sv",
    "rtl/bs_kernel.sv",
    "rtl/bs_window.sv",
    "rtl/bs_hist_buffer.sv",
    "rtl/bin_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hawkfish_tb",
    "instance": "dut.g_slice[0].u_slice",
    "files": [
      "rtl/hf_reset_sync.sv",
      "rtl/hf_sram_512x16.sv",
      "rtl/hf_input.sv",
      "rtl/hf_seed_detect.sv",
      "rtl/hf_seed_buffer.sv",
      "rtl/hf_regs.sv",
      "rtl/hf_config.sv",
      "rtl/hf_merge.sv",
      "rtl/hawkfish.sv",
      "model/hf_model.sv",
      "tb/hawkfish_tb_pkg.sv",
      "tb/hawkfish_tb.sv"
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
      "+test=beats"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hf_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bin_slice_125mhz_func.sdc"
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
