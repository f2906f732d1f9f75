{
  "top": "cuitzeo_mnc",
  "files": [
    "rtl/mnc_clock_gate.sv",
    "rtl/mnc_sync.sv",
    "rtl/mnc_reset_sync.sv",
    "rtl/mnc_sram_256x64.sv",
    "rtl/mnc_sram_64x256.sv",
    "rtl/mnc_control.sv",
    "rtl/mnc_slicer.sv",
    "rtl/mnc_input.sv",
    "rtl/mnc_store.sv",
    "rtl/mnc_stats.sv",
    "rtl/mnc_window.sv",
    "rtl/mnc_solver_engine.sv",
    "rtl/mnc_solver.sv",
    "rtl/mnc_param_copy.sv",
    "rtl/mnc_lane.sv",
    "rtl/mnc_output.sv",
    "rtl/mnc_config.sv",
    "rtl/mnc_ring.sv",
    "rtl/cuitzeo_mnc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.846,
      "target_ns": 0.846
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mnc_tb",
    "files": [
      "tb/mnc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=stalls",
      "+case=core_reset",
      "+case=ring_reset",
      "+case=both_resets",
      "+case=levels",
      "+case=window",
      "+case=framing",
      "+case=saturation"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mnc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
