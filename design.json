{
  "top": "dtc",
  "files": [
    "rtl/dtc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/evict_intake.sv",
    "rtl/evict_staging.sv",
    "rtl/plane_fit_adder.sv",
    "rtl/plane_fit_lane.sv",
    "rtl/plane_fit.sv",
    "rtl/sector_writer.sv",
    "rtl/meta_cache.sv",
    "rtl/fill_request.sv",
    "rtl/fill_staging.sv",
    "rtl/fill_decoder.sv",
    "rtl/pass_through.sv",
    "rtl/dtc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dtc_tb",
    "files": [
      "tb/dtc_tb_pkg.sv",
      "tb/crossbar_model.sv",
      "tb/dtc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=vectors",
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=ordering",
      "+test=config",
      "+test=metadata",
      "+test=reset_evict",
      "+test=reset_fill",
      "+test=reset_mx",
      "+test=reset_random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/dtc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dtc_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
