{
  "top": "dnr",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/dnr_line_window.sv",
    "rtl/cdc_handshake.sv",
    "rtl/dnr_reduce.sv",
    "rtl/dnr_input.sv",
    "rtl/dnr_l0_moments.sv",
    "rtl/dnr_divider.sv",
    "rtl/dnr_l0_coef.sv",
    "rtl/dnr_l0_average.sv",
    "rtl/dnr_band.sv",
    "rtl/dnr_output.sv",
    "rtl/dnr_l1_lines.sv",
    "rtl/dnr_l1_moments.sv",
    "rtl/dnr_radix4_divider.sv",
    "rtl/dnr_coarse_lane.sv",
    "rtl/dnr_l1_average.sv",
    "rtl/dnr_coarse.sv",
    "rtl/dnr_ring.sv",
    "rtl/dnr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 0.8417,
      "target_ns": 0.8417
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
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
    "top": "dnr_tb",
    "files": [
      "tb/dnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=shapes +seed=3",
      "+test=filters +seed=4",
      "+test=ring +seed=5",
      "+test=reset_pix +seed=6",
      "+test=reset_ring +seed=7",
      "+test=reset_min +seed=8",
      "+test=reset_async +seed=9",
      "+test=stripe_end +seed=10",
      "+test=heights +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dnr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "thermal_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dnr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpix_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
