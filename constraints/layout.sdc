# scan controls
# the layout leaves scan_en and test_mode free, so that shift paths are built and get hold repair.
# both change only while the clocks are stopped, so a zero delay on clk keeps their endpoints timed
set_input_delay 0.0 {*}[at_mean_arrival clk] [get_ports {scan_en test_mode}]
