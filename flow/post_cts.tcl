# port budgets follow the tree, so timing is repaired here against the propagated clocks
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
repair_timing_helper
detailed_placement
