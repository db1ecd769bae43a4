{
  "top": "natural_prd",
  "files": [
    "rtl/prd_sync.sv",
    "rtl/prd_reset_sync.sv",
    "rtl/prd_clock_gate.sv",
    "rtl/prd_sram_256x128.sv",
    "rtl/prd_zc_rom.sv",
    "rtl/prd_twiddle_rom.sv",
    "rtl/prd_kernel_rom.sv",
    "rtl/prd_recip_rom.sv",
    "rtl/prd_root_setup.sv",
    "rtl/prd_zc_gen.sv",
    "rtl/prd_correlator.sv",
    "rtl/prd_fft.sv",
    "rtl/prd_divider.sv",
    "rtl/prd_cancel_lane.sv",
    "rtl/prd_peak_search.sv",
    "rtl/prd_fit.sv",
    "rtl/prd_decision.sv",
    "rtl/prd_cancel.sv",
    "rtl/prd_axis_in.sv",
    "rtl/prd_axis_out.sv",
    "rtl/prd_ahb_regs.sv",
    "rtl/prd_config_cdc.sv",
    "rtl/prd_sequencer.sv",
    "rtl/natural_prd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "natural_prd_tb",
    "files": [
      "tb/prd_tb_pkg.sv",
      "tb/natural_prd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=multiuser",
      "+test=doppler",
      "+test=channel",
      "+test=fullscale",
      "+test=backpressure",
      "+test=malformed",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=commit",
      "+test=roots"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prd_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/natural_prd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_root_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Improved Preamble Detection Method for LTE PRACH in High-Speed Railway Scenario"
    ]
  }
}
