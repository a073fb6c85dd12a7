{
  "top": "bme",
  "files": [
    "rtl/bme.sv",
    "rtl/bme_apb_regs.sv",
    "rtl/bme_block_ctx.sv",
    "rtl/bme_clock_gate.sv",
    "rtl/bme_compare.sv",
    "rtl/bme_cur_buf.sv",
    "rtl/bme_fit.sv",
    "rtl/bme_lane.sv",
    "rtl/bme_pass_ctrl.sv",
    "rtl/bme_ref_fill.sv",
    "rtl/bme_reset_mux.sv",
    "rtl/bme_reset_sync.sv",
    "rtl/bme_result.sv",
    "rtl/bme_row_align.sv",
    "rtl/bme_seeder.sv",
    "rtl/bme_sram_128x64.sv",
    "rtl/bme_sram_64x64.sv",
    "rtl/bme_stream_in.sv",
    "rtl/bme_sync.sv",
    "rtl/bme_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bme_tb",
    "files": [
      "model/bme_model_pkg.sv",
      "tb/bme_tb_pkg.sv",
      "tb/bme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=core_reset +seed=3",
      "+test=row_reset +seed=4",
      "+test=apb_reset +seed=5",
      "+test=registers +seed=6",
      "+test=range +seed=7",
      "+test=status",
      "+test=late_seeds +seed=8",
      "+test=restart +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bme_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
