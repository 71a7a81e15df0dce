{
  "top": "chcomp",
  "files": ["rtl/chcomp_pkg.sv", "rtl/clock_gate.sv", "rtl/synchronizer.sv", "rtl/reset_sync.sv",
            "rtl/sram_256x32.sv", "rtl/sram_256x64.sv", "rtl/chcomp_engine.sv", "rtl/chcomp.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.9042, "target_ns": 0.9042},
             {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "chcomp_tb", "files": ["tb/sram/fakeram_256x64.sv", "tb/sram/fakeram7_256x32.sv", "tb/chcomp_tb.sv"], "inc": [], "data": ["tests/cases"],
            "seconds": 40, "plusargs": ["+test=workload"]},
  "spec": "doc/specification.rst",
  "model": "model/chcomp_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/chcomp/config.mk", "sdc": ["flow/chcomp/func.sdc"]},
  "goal": {"figure": "bench_report_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
