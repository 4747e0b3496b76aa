# core and register bus clocks
create_clock -name clk -period 7.1428 [get_ports clk]
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.215 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_pclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode
# test_mode low: every clock mux passes clk or apb_pclk, and the synchronized resets are used
set_case_analysis 0 [get_ports test_mode]
# scan_en low: scan flip-flops load D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# scan inputs reach only the scan flip-flops' SCD pins, which scan_en low leaves unselected
set_case_analysis 0 [get_ports scan_in*]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# client ports
set outside [at_mean_arrival clk]
set client_in [get_ports {saf_* cpu_* adas_* cam_* disp_*} -filter "direction == input"]
set client_out [get_ports {saf_* cpu_* adas_* cam_* disp_*} -filter "direction == output"]
set_input_delay {*}$outside -max 2.9 $client_in
set_input_delay {*}$outside -min 0.0 $client_in
set_output_delay {*}$outside -max 2.9 $client_out
set_output_delay {*}$outside -min 0.0 $client_out

# dfi
set dfi_in [get_ports dfi_* -filter "direction == input"]
set dfi_out [get_ports dfi_* -filter "direction == output"]
set_input_delay {*}$outside -max 3.6 $dfi_in
set_input_delay {*}$outside -min 0.0 $dfi_in
set_output_delay {*}$outside -max 3.6 $dfi_out
set_output_delay {*}$outside -min 0.0 $dfi_out

# apb
set outside [at_mean_arrival apb_pclk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 9.0 $apb_in
set_input_delay {*}$outside -min 0.0 $apb_in
set_output_delay {*}$outside -max 9.0 $apb_out
set_output_delay {*}$outside -min 0.0 $apb_out

# asynchronous resets
# rst_n and apb_presetn assert at any time and are released through a synchronizer in their own
# domain, so they get a bounded delay and no hold check
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# scan outputs
# no scan clock runs in functional mode, so the scan outputs are static and get the bound of an
# asynchronous port, with no hold check
set_max_delay 7.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# apb_pclk and clk crossings
# clk and apb_pclk are asynchronous. the commit and status handshakes pass through two-flop
# synchronizers and the data they qualify is held from request to acknowledge, the status set also
# through a core reset, which drops the request while the core loads nothing. so every path between
# the clocks is bounded against skew and has no hold check
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
