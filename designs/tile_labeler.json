{
  "top": "tile_labeler",
  "files": [
    "rtl/rx_pkg.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/tl_*.sv",
    "rtl/tile_labeler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tile_labeler_tb",
    "files": [
      "tb/tile_labeler_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=random",
      "+test=r2",
      "+test=comb",
      "+test=cluster",
      "+test=wrap",
      "+test=readback",
      "+test=throttle",
      "+test=reset",
      "+test=framing",
      "+test=readback_busy"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ccl_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tile_labeler/config.mk",
    "sdc": [
      "constraints/tile_labeler.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
