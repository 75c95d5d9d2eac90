{
  "top": "pda",
  "files": [
    "rtl/pda_sync.sv",
    "rtl/pda_reset_sync.sv",
    "rtl/pda_clock_gate.sv",
    "rtl/pda_sram_2p.sv",
    "rtl/pda_ingest_buffer.sv",
    "rtl/pda_ingest_bank.sv",
    "rtl/pda_ingest.sv",
    "rtl/pda_control_bank.sv",
    "rtl/pda_control.sv",
    "rtl/pda_cordic.sv",
    "rtl/pda_product_hann.sv",
    "rtl/pda_product.sv",
    "rtl/pda_fft_twiddle.sv",
    "rtl/pda_fft.sv",
    "rtl/pda_accum.sv",
    "rtl/pda_peak_divider.sv",
    "rtl/pda_peak.sv",
    "rtl/pda_refit.sv",
    "rtl/pda_output.sv",
    "rtl/pda.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "clk_fe",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pda_tb",
    "files": [
      "tb/pda_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=levels",
      "+test=config",
      "+test=malformed",
      "+test=fullscale",
      "+test=tone",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_fe",
      "+test=reset_both",
      "+test=reset_fe_pass_end",
      "+test=reset_random +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pda_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pda/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bin_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
