include = ["signoff/aisne_dmc.limits.toml", "signoff/aisne_dmc_common.toml"]
design = "design.json"
