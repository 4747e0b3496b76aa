include = ["signoff/aisne_dmc.limits.toml", "signoff/aisne_dmc_common.toml"]
# the RTL and bench with the patches of eco/ (make eco-source); the synthesis of that copy is the
# reference of the equivalence check (files.synth, put beside the release by make spare-eco)
design = "build/eco/source/design.json"

# the release is the base's final layout with spare cells wired on Metal1 to Metal5 and Via1 to Via4.
# the check holds the layers that it names unchanged, so they are the ones the change keeps. the start
# is the base's final layout as DEF, the form that the sign-off reads, checked against the base signed
# off by make base-check
[frozen]
start = "build/flow/results/ihp-sg13g2/aisne_dmc/eco/6_final.def"
keep = ["base_layers", "ports", "pins", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a change of function after the base layers are committed takes spare cells and changes only signal wires and vias, Metal1 to Metal5 and Via1 to Via4, so the cells, the power grid's straps on TopMetal1 and the chip's TopMetal2 stay as in the base; the rails on Metal1 and the straps on Metal5 are held by make grid-check"
