{
  "top": "chcomp",
  "files": [
    "rtl/chcomp_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/complex_multiply.sv",
    "rtl/scale_saturate.sv",
    "rtl/twiddle_rom.sv",
    "rtl/fft_stage.sv",
    "rtl/fft_lane.sv",
    "rtl/transform.sv",
    "rtl/kernel_rom.sv",
    "rtl/pursuit_lane.sv",
    "rtl/pursuit.sv",
    "rtl/ingest.sv",
    "rtl/engine_control.sv",
    "rtl/result.sv",
    "rtl/matrix_buffer.sv",
    "rtl/residual_bank.sv",
    "rtl/chcomp_engine.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/skid_buffer.sv",
    "rtl/ingest_stage.sv",
    "rtl/ingest_dispatch.sv",
    "rtl/order_fifo.sv",
    "rtl/result_merge.sv",
    "rtl/quantizer.sv",
    "rtl/report_format.sv",
    "rtl/apb_regs.sv",
    "rtl/config_fetch.sv",
    "rtl/status_bridge.sv",
    "rtl/chcomp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chcomp_tb",
    "files": [
      "tb/sram/fakeram_256x64.sv",
      "tb/sram/fakeram7_256x32.sv",
      "tb/chcomp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=framing",
      "+test=mask",
      "+test=scale",
      "+test=backpressure",
      "+test=core_reset_even",
      "+test=core_reset_odd",
      "+test=apb_reset_even",
      "+test=apb_reset_odd",
      "+test=status",
      "+test=engines"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chcomp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "chcomp_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/chcomp/settings.tcl",
    "sdc": [
      "constraints/chcomp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_report_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
