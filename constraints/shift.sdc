# staggered shift clocks
create_clock -name scan_clk0 -period 20.0 -waveform {0 10} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 20.0 -waveform {5 15} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 20.0 -waveform {10 20} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 20.0 -waveform {15 25} [get_ports scan_clk3]
set_clock_uncertainty -setup 0.6 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift mode
# test_mode high: every clock mux passes its scan clock, and the raw resets bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan_en high: scan flip-flops load SCD, clock gates stay open and the bypassed resets stay inactive
set_case_analysis 1 [get_ports scan_en]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# scan ports
# chains 4k to 4k+3 start and end in group k and shift on scan_clk<k>
foreach group {0 1 2 3} {
    set outside [at_mean_arrival scan_clk$group]
    for {set chain [expr {4 * $group}]} {$chain < 4 * $group + 4} {incr chain} {
        set_input_delay {*}$outside -max 8.0 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$outside -max 8.0 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
    }
}

# functional ports, each against the clock of the group whose registers it meets
# group 0: cpu client, apb (its clock mux takes scan_clk0 in test mode)
set outside [at_mean_arrival scan_clk0]
set group_in [get_ports {cpu_* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} -filter "direction == input"]
set group_out [get_ports {cpu_* apb_prdata* apb_pready apb_pslverr} -filter "direction == output"]
set_input_delay {*}$outside -max 8.0 $group_in
set_input_delay {*}$outside -min 0.0 $group_in
set_output_delay {*}$outside -max 8.0 $group_out
set_output_delay {*}$outside -min 0.0 $group_out

# group 1: safety, adas and camera clients
set outside [at_mean_arrival scan_clk1]
set group_in [get_ports {saf_* adas_* cam_*} -filter "direction == input"]
set group_out [get_ports {saf_* adas_* cam_*} -filter "direction == output"]
set_input_delay {*}$outside -max 8.0 $group_in
set_input_delay {*}$outside -min 0.0 $group_in
set_output_delay {*}$outside -max 8.0 $group_out
set_output_delay {*}$outside -min 0.0 $group_out

# group 3: display client, dfi
set outside [at_mean_arrival scan_clk3]
set group_in [get_ports {disp_* dfi_*} -filter "direction == input"]
set group_out [get_ports {disp_* dfi_*} -filter "direction == output"]
set_input_delay {*}$outside -max 8.0 $group_in
set_input_delay {*}$outside -min 0.0 $group_in
set_output_delay {*}$outside -max 8.0 $group_out
set_output_delay {*}$outside -min 0.0 $group_out

# asynchronous resets
# in shift rst_n and apb_presetn reach only the synchronizer flip-flops, and the tester holds them
# high while it shifts, so they get a bounded delay and no hold check
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# functional pins between groups
# the kit's scan flip-flops check D and its clock gates check GATE whatever SCE is, but with scan_en
# high neither captures anything in shift. a functional path from one group into another would be held
# to the 5 ns steps between the scan clocks, so it gets the crossing bound instead, with no hold check.
# paths inside a group keep their 20 ns check, and the chains (SCD, lockup latches) are not touched.
# the macros need no such bound: test_mode holds every control pin low, and every input check
# of the kit's macros is conditioned on MEN or BIST_MEN.
set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*" *]
foreach group {0 1 2 3} {
    set clock [get_clocks scan_clk$group]
    set others [get_clocks scan_clk* -filter "full_name != scan_clk$group"]
    set inside [get_pins -of_objects [all_registers -cells -edge_triggered -clock $clock] -filter "lib_pin_name == D"]
    foreach gate $gates {
        if {[get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] clocks] eq $clock} {
            lappend inside {*}[get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
        }
    }
    # bounded like a crossing, since D and GATE capture nothing in shift
    set_max_delay 7.0 -ignore_clock_latency -from $others -to $inside
    # no hold check where nothing is captured
    set_false_path -hold -from $others -to $inside
}
