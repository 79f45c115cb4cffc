{
  "top": "rcal",
  "files": [
    "rtl/rcal_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/bit_sync.sv",
    "rtl/clock_divider.sv",
    "rtl/sram_256x64.sv",
    "rtl/regfile_64x64.sv",
    "rtl/capture.sv",
    "rtl/capture_buffer.sv",
    "rtl/corr_lane.sv",
    "rtl/corr_array.sv",
    "rtl/power_engine.sv",
    "rtl/cordic_vector.sv",
    "rtl/seq_divider.sv",
    "rtl/estimator.sv",
    "rtl/ring_registers.sv",
    "rtl/ring_node.sv",
    "rtl/core_config.sv",
    "rtl/rcal.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ref",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "clk_ring",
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
    "top": "rcal_tb",
    "files": [
      "tb/rcal_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=strobes",
      "+test=config",
      "+test=estimator",
      "+test=smoothing",
      "+test=reset_start",
      "+test=reset_phases",
      "+test=reset_traffic",
      "+test=spacing",
      "+test=reset_entry",
      "+test=status_reset",
      "+test=beat_errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rcal_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rcal_func.sdc"
    ]
  },
  "goal": {
    "figure": "absorb_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}