{
  "top": "tarazona_mc",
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
    "rtl/partition/tmc_partition.sv",
    "rtl/top/tmc_spine.sv",
    "rtl/top/tmc_merge.sv",
    "rtl/top/tmc_ahb_regs.sv",
    "rtl/top/tmc_cdc.sv",
    "rtl/top/tmc_tap.sv",
    "rtl/top/tmc_test_ctrl.sv",
    "rtl/top/tarazona_mc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 3.0,
      "target_ns": 3.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tarazona_mc_tb",
    "files": [
      "tb/tmc_model_pkg.sv",
      "tb/tmc_stream_pkg.sv",
      "tb/tmc_bus_pkg.sv",
      "tb/tarazona_mc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=ahb",
      "+test=config_resets",
      "+test=errors",
      "+test=tap_mbist",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=mbist_fault +macro_fault=g_partition[5].u_partition.u_matte_store",
      "+test=mbist_fault +macro_fault=g_set[1].g_bank[3]",
      "+test=side_window",
      "+test=after_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/tmc_model_pkg.sv",
  "macros": [
    "tmc_partition",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tarazona_mc/setup.tcl",
    "sdc": [
      "constraints/tarazona_mc/func.sdc",
      "constraints/tarazona_mc/mbist.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gpix_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
