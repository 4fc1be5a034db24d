{
  "top": "lin_top",
  "files": [
    "rtl/lin_pkg.sv",
    "rtl/lin_top_pkg.sv",
    "rtl/lin_clock_gate.sv",
    "rtl/lin_sync.sv",
    "rtl/lin_reset_sync.sv",
    "rtl/lin_sram.sv",
    "rtl/lin_fir.sv",
    "rtl/lin_power.sv",
    "rtl/lin_sum.sv",
    "rtl/lin_tile.sv",
    "rtl/lin_input.sv",
    "rtl/lin_window.sv",
    "rtl/lin_coef_store.sv",
    "rtl/lin_interp.sv",
    "rtl/lin_ring.sv",
    "rtl/lin_output.sv",
    "rtl/lin_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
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
    "top": "lin_top_tb",
    "files": [
      "tb/lin_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sweep",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=bypass",
      "+test=saturation",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=sign_switch"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lin_model.py",
  "macros": [
    "fakeram_256x128",
    "lin_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lin_top/config.mk",
    "sdc": [
      "constraints/lin_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_blocks_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hardware-Efficient Activation Approximation based on Error-Sensitivity Analysis for Deep Neural Networks, section 2.1"
    ]
  }
}
