# the release is the base's final layout with spare cells wired on Metal1 to Metal5 and Via1 to Via4.
# the frozen check holds the layers that it names unchanged, so they are the ones the change keeps. the
# start is the base's final database as DEF, the form that the sign-off reads
[frozen]
start = "build/flow/results/ihp-sg13g2/aisne_dmc/eco/6_final.def"
keep = ["base_layers", "ports", "pins", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopMetal2"]
reason = "a change of function after the base layers are committed takes spare cells and changes only signal wires and vias, Metal1 to Metal5 and Via1 to Via4, so the cells, the power grid on TopVia1 and TopMetal1 and the chip's TopMetal2 stay as in the base"
