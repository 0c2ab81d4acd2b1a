{
  "top": "pnc",
  "files": [
    "build/pnc/src/rtl/pnc_pkg.sv",
    "build/pnc/src/rtl/pnc_clock_gate.sv",
    "build/pnc/src/rtl/pnc_sram_256x128.sv",
    "build/pnc/src/rtl/pnc_sram_256x256.sv",
    "build/pnc/src/rtl/pnc_lane.sv",
    "build/pnc/src/rtl/pnc_ptrs.sv",
    "build/pnc/src/rtl/pnc_tapupd.sv",
    "build/pnc/src/rtl/pnc_packer.sv",
    "build/pnc/src/rtl/pnc_drain.sv",
    "build/pnc/src/rtl/pnc_seq.sv",
    "build/pnc/src/rtl/pnc_status.sv",
    "build/pnc/src/rtl/pnc_regs.sv",
    "build/pnc/src/rtl/pnc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "ctrl_clk", "period_ns": 1.882, "target_ns": 1.882}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "pnc_tb",
    "files": ["build/pnc/src/tb/pnc_tb.sv"],
    "inc": [],
    "data": ["build/pnc/src/tests/cases"],
    "seconds": 40,
    "timescale": "1ns/100fs",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=idle",
      "+test=early_stop",
      "+test=stalls +seed=3",
      "+test=axi",
      "+test=framing",
      "+test=queue",
      "+test=pass_limit",
      "+test=ptrs_free",
      "+test=capture",
      "+test=reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/pnc/src/model/pnc_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["flow/constraints/pnc_func.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A 13-bit 60MS/s Split Pipelined ADC with Background Gain and Mismatch Error Calibration"]}
}
