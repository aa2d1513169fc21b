{
  "top": "tmc_partition",
  "files": [
    "rtl/common/tmc_sync.sv",
    "rtl/common/tmc_reset_sync.sv",
    "rtl/common/tmc_clock_gate.sv",
    "rtl/common/tmc_sram_256x32.sv",
    "rtl/common/tmc_rf_64x64.sv",
    "rtl/partition/tmc_fill_writer.sv",
    "rtl/partition/tmc_side_decoder.sv",
    "rtl/partition/tmc_block_sequencer.sv",
    "rtl/partition/tmc_mesh_interp.sv",
    "rtl/partition/tmc_gather_address.sv",
    "rtl/partition/tmc_window_bank.sv",
    "rtl/partition/tmc_gather_router.sv",
    "rtl/partition/tmc_bilinear.sv",
    "rtl/partition/tmc_matte_store.sv",
    "rtl/partition/tmc_compositor.sv",
    "rtl/partition/tmc_mbist.sv",
    "rtl/partition/tmc_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tmc_partition_tb",
    "files": [
      "tb/tmc_model_pkg.sv",
      "tb/tmc_stream_pkg.sv",
      "tb/tmc_partition_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=schedule",
      "+test=rounding",
      "+test=matte_edge",
      "+test=errors",
      "+test=side_reuse",
      "+test=resets",
      "+test=mbist",
      "+test=mbist +macro_fault=g_bank[2].u_bank +expect_macro=2",
      "+test=mbist +macro_fault=u_matte_store +expect_macro=8",
      "+test=modes",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/tmc_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tmc_partition/setup.tcl",
    "sdc": [
      "constraints/tmc_partition/func.sdc",
      "constraints/tmc_partition/mbist.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
