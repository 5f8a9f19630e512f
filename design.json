{
  "top": "ephraim_tld",
  "files": [
    "rtl/tld_pkg.sv",
    "rtl/ephraim_tld.sv",
    "rtl/tld_band.sv",
    "rtl/tld_cand_queues.sv",
    "rtl/tld_cell_sums.sv",
    "rtl/tld_chain.sv",
    "rtl/tld_clock_gate.sv",
    "rtl/tld_divider.sv",
    "rtl/tld_eroder.sv",
    "rtl/tld_gated_register.sv",
    "rtl/tld_labeller.sv",
    "rtl/tld_lamp_out.sv",
    "rtl/tld_normalizer.sv",
    "rtl/tld_pix_in.sv",
    "rtl/tld_regfile_64x64.sv",
    "rtl/tld_regif.sv",
    "rtl/tld_regif_core.sv",
    "rtl/tld_regif_host.sv",
    "rtl/tld_regif_status.sv",
    "rtl/tld_reset_sync.sv",
    "rtl/tld_sram_128x64.sv",
    "rtl/tld_sram_256x128.sv",
    "rtl/tld_sram_256x256.sv",
    "rtl/tld_sram_256x34.sv",
    "rtl/tld_sram_256x64.sv",
    "rtl/tld_strip.sv",
    "rtl/tld_stump_eval.sv",
    "rtl/tld_sync.sv",
    "rtl/tld_threshold.sv",
    "rtl/tld_tracker.sv",
    "rtl/tld_tracker_config.sv",
    "rtl/tld_tracker_match.sv",
    "rtl/tld_verifier.sv",
    "rtl/tld_verifier_cascade.sv",
    "rtl/tld_verifier_head.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.689,
      "target_ns": 0.689
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ephraim_tld_tb",
    "files": [
      "tb/tld_model_pkg.sv",
      "tb/tld_scene_pkg.sv",
      "tb/ephraim_tld_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=lastlines",
      "+test=runs",
      "+test=overflow",
      "+test=resets",
      "+test=ready",
      "+test=shapes",
      "+test=marks",
      "+test=shortlines",
      "+test=reload",
      "+test=lamps64",
      "+test=flash"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tld_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
