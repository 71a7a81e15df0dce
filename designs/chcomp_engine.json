{
  "top": "chcomp_engine",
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
    "rtl/chcomp_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "chcomp_tb",
    "files": [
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
      "rtl/chcomp.sv",
      "tb/sram/fakeram_256x64.sv",
      "tb/sram/fakeram7_256x32.sv",
      "tb/chcomp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_engine0",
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
    ],
    "seconds": 40
  },
  "spec": "doc/specification.rst",
  "model": "model/chcomp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/chcomp_engine/settings.tcl",
    "sdc": [
      "constraints/chcomp_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_layer_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
