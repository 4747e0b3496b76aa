include = "signoff/aisne_dmc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/ihp-sg13g2/aisne_dmc/base/1_synth.v"
def = "build/flow/results/ihp-sg13g2/aisne_dmc/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/aisne_dmc/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement; functional mode is compared"
