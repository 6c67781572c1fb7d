{
  "top": "pab",
  "files": [
    "rtl/pab_booth_pkg.sv",
    "rtl/pab_sync.sv",
    "rtl/pab_reset_sync.sv",
    "rtl/pab_clock_gate.sv",
    "rtl/pab_sram_256x64.sv",
    "rtl/pab_sram_128x64.sv",
    "rtl/pab_pass_through.sv",
    "rtl/pab_capture.sv",
    "rtl/pab_spectrum_store.sv",
    "rtl/pab_pilot_ref.sv",
    "rtl/pab_scheduler.sv",
    "rtl/pab_derotate.sv",
    "rtl/pab_ifft_stage.sv",
    "rtl/pab_twiddle.sv",
    "rtl/pab_magnitude.sv",
    "rtl/pab_peak.sv",
    "rtl/pab_divider.sv",
    "rtl/pab_lane.sv",
    "rtl/pab_engine.sv",
    "rtl/pab_peak_log.sv",
    "rtl/pab_fit.sv",
    "rtl/pab_regs.sv",
    "rtl/pab_apb_bridge.sv",
    "rtl/pab.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "pab_tb",
    "files": [
      "tb/pab_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets +seed=1",
      "+test=both_resets +seed=2",
      "+test=core_reset_apb",
      "+test=pilot_load",
      "+test=log",
      "+test=regs",
      "+test=review"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pab_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pab_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_interval_cycles",
    "claimed": 1024
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/plan.rst",
      "doc/interface.rst"
    ]
  }
}
