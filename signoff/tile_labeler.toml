# Sign-off of the tile_labeler partition
include = ["signoff/tile_labeler.limits.toml", "signoff/tile_labeler.ports.toml"]
design = "designs/tile_labeler.json"

[files]
synth = "build/tile_labeler/1_synth.v"
odb = "build/tile_labeler/6_final.odb"
gds = "build/tile_labeler/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tile_labeler.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_labeler.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"
