{
  "top": "vanikoro_bin",
  "files": [
    "rtl/vbin_reset_sync.sv",
    "rtl/vbin_sync_2ff.sv",
    "rtl/vbin_clock_gate.sv",
    "rtl/vbin_sram_wcb.sv",
    "rtl/vbin_sram_summary.sv",
    "rtl/vbin_prim_in.sv",
    "rtl/vbin_group_walker.sv",
    "rtl/vbin_coverage_lane.sv",
    "rtl/vbin_summary_merge.sv",
    "rtl/vbin_stream_packer.sv",
    "rtl/vbin_flush_engine.sv",
    "rtl/vbin_axi_writer.sv",
    "rtl/vbin_apb_regs.sv",
    "rtl/vanikoro_bin.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vanikoro_bin_tb",
    "files": [
      "tb/vbin_ref_model.sv",
      "tb/vbin_tb_pkg.sv",
      "tb/vbin_axi_slave.sv",
      "tb/vanikoro_bin_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=backpressure",
      "+test=shapes",
      "+test=registers",
      "+test=slow_reader",
      "+test=long_stream",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vbin_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vanikoro_bin_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_batch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
