include = ["signoff/aisne_dmc_b.limits.toml", "signoff/aisne_dmc_common.toml"]
# release 1.3's function: the RTL and bench with the patches of eco/ (make eco-source), laid out in
# derivative B's own floorplan. the synthesis of that copy in derivative B's build is the reference of
# its equivalence check, and make signoff-b names the layout with -D layout
design = "build/eco/source/design.json"
