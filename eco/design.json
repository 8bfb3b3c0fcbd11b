{
  "top": "rainstorm_bsc",
  "files": [
    "build/eco1/src/rtl/bsc_pkg.sv",
    "build/eco1/src/rtl/bsc_sync.sv",
    "build/eco1/src/rtl/bsc_reset_sync.sv",
    "build/eco1/src/rtl/bsc_sram_256x128.sv",
    "build/eco1/src/rtl/bsc_pix_in.sv",
    "build/eco1/src/rtl/bsc_sequencer.sv",
    "build/eco1/src/rtl/bsc_raw_store.sv",
    "build/eco1/src/rtl/bsc_luma_est.sv",
    "build/eco1/src/rtl/bsc_luma_store.sv",
    "build/eco1/src/rtl/bsc_ratio_lane.sv",
    "build/eco1/src/rtl/bsc_ratio.sv",
    "build/eco1/src/rtl/bsc_ratio_store.sv",
    "build/eco1/src/rtl/bsc_vscale.sv",
    "build/eco1/src/rtl/bsc_rscale.sv",
    "build/eco1/src/rtl/bsc_hscale.sv",
    "build/eco1/src/rtl/bsc_recombine.sv",
    "build/eco1/src/rtl/bsc_pix_out.sv",
    "build/eco1/src/rtl/bsc_ctrl.sv",
    "build/eco1/src/rtl/bsc_cfg_cdc.sv",
    "build/eco1/src/rtl/rainstorm_bsc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_pix", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_cfg", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_pix_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rainstorm_bsc_tb",
    "files": ["build/eco1/src/tb/rainstorm_bsc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=scale",
      "+test=one_frame",
      "+test=backpressure +seed=1",
      "+test=registers",
      "+test=malformed",
      "+test=saturation",
      "+test=short_lines",
      "+test=pix_reset",
      "+test=cfg_reset +seed=2",
      "+test=xfer_reset",
      "+test=min_reset +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bsc_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_input_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
