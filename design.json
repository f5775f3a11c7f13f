{
  "top": "chlorite_cse",
  "files": [
    "rtl/chlorite_cse.sv",
    "rtl/chan_rx.sv",
    "rtl/tone_detector.sv",
    "rtl/cordic_vector.sv",
    "rtl/sch_scheduler.sv",
    "rtl/ring_writer.sv",
    "rtl/ring_reader.sv",
    "rtl/derotator.sv",
    "rtl/corr_array.sv",
    "rtl/corr_lane.sv",
    "rtl/peak_soft.sv",
    "rtl/sch_decoder.sv",
    "rtl/pkt_port.sv",
    "rtl/pkt_cdc.sv",
    "rtl/ctrl_regs.sv",
    "rtl/sram_sp.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "fabric_clk",
      "period_ns": 15.15,
      "target_ns": 15.15
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chlorite_cse_tb",
    "files": [
      "tb/chlorite_cse_tb.sv",
      "tb/vci_protocol_checker.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hypotheses",
      "+test=settings",
      "+test=offset",
      "+test=aligned",
      "+test=deferred_reset",
      "+test=resolve_reset",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=port",
      "+test=candidates"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/make_cases.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/chlorite_cse.sdc"
    ]
  },
  "goal": {
    "figure": "resolve_cycles_per_pass",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
