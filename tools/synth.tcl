set top $::env(DESIGN_NAME)
set out $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# slow corner first, so that its units count; macros last
read_liberty {*}$::env(SYNTH_LIBS)
read_lef -tech $::env(TECH_LEF)
read_lef -library {*}$::env(SYNTH_LEFS)

set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers stay by name and polarity, so that the equivalence check pairs them
set_design_rules -same_polarity -keep_tap_names -keep_macros
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$::env(SYNTH_SOURCES)
link_design $top

# clock muxes and gates are instantiated cells; an always-on gate would go without dont_touch
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ sg13g2_slgcp_1 || ref_name =~ sg13g2_mux2_1}]

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_STAGES)

report_results > $::env(SYNTH_REPORTS)/synth_results.rpt
report_cell_usage > $::env(SYNTH_REPORTS)/synth_cells.rpt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/synth_checks.rpt

write_netlist $out
