{
  "top": "acq",
  "files": [
    "rtl/acq_sync.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_sram_2p_1024x32.sv",
    "rtl/acq_sram_1p_512x64.sv",
    "rtl/acq_sram_1p_256x32.sv",
    "rtl/acq_twiddle.sv",
    "rtl/acq_codegen.sv",
    "rtl/acq_capture.sv",
    "rtl/acq_peak.sv",
    "rtl/acq_ahb.sv",
    "rtl/acq_specmul.sv",
    "rtl/acq_fft.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_seq.sv",
    "rtl/acq.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_acq",
      "period_ns": 9.43,
      "target_ns": 9.43
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_acq_n",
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
    "top": "acq_tb",
    "files": [
      "tb/acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=engine_reset",
      "+test=bus_reset",
      "+test=handshake",
      "+test=malformed",
      "+test=registers",
      "+test=arith",
      "+test=peak",
      "+test=small +seed=1",
      "+test=small +seed=2 +hclk_phase_ns=13.3",
      "+test=engine_reset +hclk_phase_ns=14.2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/acq.sdc"
    ]
  },
  "goal": {
    "figure": "search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "GPS L1 C/A acquisition thesis",
      "IS-GPS-200"
    ]
  }
}