include = ["signoff/aisne_dmc_b.limits.toml", "signoff/aisne_dmc_common.toml"]
# the level aisne_dmc's RTL and bench in derivative B's own floorplan; the synthesis in derivative B's
# build is the reference of its equivalence check, and make signoff-b names the layout with -D layout
design = "design.json"
