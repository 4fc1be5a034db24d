{
  "top": "lin_top",
  "files": [
    "build/src/rtl/lin_pkg.sv",
    "build/src/rtl/lin_top_pkg.sv",
    "build/src/rtl/lin_clock_gate.sv",
    "build/src/rtl/lin_sync.sv",
    "build/src/rtl/lin_reset_sync.sv",
    "build/src/rtl/lin_sram.sv",
    "build/src/rtl/lin_fir.sv",
    "build/src/rtl/lin_power.sv",
    "build/src/rtl/lin_sum.sv",
    "build/src/rtl/lin_tile.sv",
    "build/src/rtl/lin_input.sv",
    "build/src/rtl/lin_window.sv",
    "build/src/rtl/lin_coef_store.sv",
    "build/src/rtl/lin_interp.sv",
    "build/src/rtl/lin_ring.sv",
    "build/src/rtl/lin_output.sv",
    "build/src/rtl/lin_clip.sv",
    "build/src/rtl/lin_top.sv"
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
      "build/src/tb/lin_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/src/tests/cases/*.hex"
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
      "+test=sign_switch",
      "+test=clip",
      "+test=clip_clear",
      "+test=clip_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/src/model/lin_model.py",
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
