{
  "top": "region_extractor",
  "files": [
    "rtl/rx_pkg.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_1024x16.sv",
    "rtl/sram_64x64.sv",
    "rtl/rx_sync.sv",
    "rtl/tl_*.sv",
    "rtl/tile_labeler.sv",
    "rtl/rx_*.sv",
    "rtl/region_extractor.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 10, "target_ns": 10},
    {"port": "pclk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "prst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "region_extractor_tb",
    "files": ["tb/region_extractor_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=basic", "+test=workload", "+test=seams", "+test=threshold", "+test=framing", "+test=wrap",
                 "+test=backpressure", "+test=cluster_overflow", "+test=reset_core", "+test=reset_apb", "+test=apb", "+test=throttle"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ccl_model.py",
  "macros": ["tile_labeler", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
             "RM_IHPSG13_1P_1024x16_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/region_extractor/config.mk", "sdc": ["constraints/region_extractor.func.sdc"]},
  "goal": {"figure": "bench_patch_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
