set layout $::env(LAYOUT)
set window 10.5
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

proc fail {message} {
  puts "CHECK FAIL $message"
  exit 1
}

# slow corner, routed netlist and its parasitics
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $sram/lef/$macro.lef }
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros { read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib }
# the DEF, since the netlist leaves out the antenna diodes that the parasitics load
read_def $layout/6_final.def
read_spef $layout/6_final.spef

# scan_en changes at time 0 behind the port's driver, in test mode, with the late derate
create_clock -name scan_enable_change -period 20.0
set_input_delay 0.0 -clock scan_enable_change [get_ports scan_en]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_timing_derate -late 1.05

# every scan flip-flop and clock gate must see scan_en within the window
set flops [get_cells -quiet -filter "ref_name !~ RM_*" [all_registers -cells -edge_triggered]]
set gates [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*" *]
set expected [concat $flops $gates]
puts "scan flip-flops: [llength $flops], clock gates: [llength $gates]"
if {[llength $flops] == 0} { fail "no scan flip-flops found" }

# the bound makes each SCE pin an endpoint of paths from scan_en alone, so a pin fed from elsewhere has none
set sce_pins {}
set missing {}
foreach cell $expected {
  set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SCE"]
  if {$pin eq ""} { lappend missing [get_full_name $cell] } else { lappend sce_pins $pin }
}
set_max_delay $window -from [get_ports scan_en] -to $sce_pins

set ends [find_timing_paths -from [get_ports scan_en] -to $sce_pins -path_delay max \
  -group_path_count [expr {2 * [llength $sce_pins]}] -endpoint_path_count 1]
set arrivals [dict create]
foreach end $ends {
  set name [get_full_name [get_property $end endpoint]]
  set arrival [get_property [lindex [get_property $end points] end] arrival]
  if {![dict exists $arrivals $name] || $arrival > [dict get $arrivals $name]} { dict set arrivals $name $arrival }
}

set report [open $::env(OUT)/arrivals.tsv w]
set reached 0
set latest 0.0
set latest_pin ""
set over 0
foreach pin $sce_pins {
  set name [get_full_name $pin]
  if {![dict exists $arrivals $name]} {
    lappend missing $name
    continue
  }
  incr reached
  set arrival [dict get $arrivals $name]
  puts $report [format "%s\t%.3f" $name $arrival]
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin $name
  }
  if {$arrival > $window} { incr over }
}
close $report

if {$latest_pin ne ""} {
  report_checks -from [get_ports scan_en] -to $latest_pin -fields {fanout cap slew} -digits 3 > $::env(OUT)/latest.rpt
}
puts "SCE pins: [llength $sce_pins] of [llength $expected] cells, reached from scan_en: $reached"
foreach name [lrange $missing 0 9] { puts "not reached: $name" }
puts [format "latest arrival %.3f ns at %s, window %.1f ns, %d pins over" $latest $latest_pin $window $over]

# test_mode holds every macro control pin low, so no path from scan_en may reach one
set control_pins {}
foreach macro [get_cells -quiet -filter "ref_name =~ RM_*" *] {
  foreach side {A B} {
    foreach name {MEN WEN REN BIST_EN BIST_MEN BIST_WEN BIST_REN} {
      lappend control_pins [get_pins -of_objects $macro -filter "lib_pin_name == ${side}_$name"]
    }
  }
}
if {[llength $control_pins] != 15 * 14} { fail "[llength $control_pins] macro control pins found, 210 expected" }
set_max_delay $window -from [get_ports scan_en] -to $control_pins
set macro_ends [find_timing_paths -from [get_ports scan_en] -to $control_pins -path_delay max \
  -group_path_count [llength $control_pins] -endpoint_path_count 1]
set macro_reached [lsort -unique [lmap end $macro_ends { get_full_name [get_property $end endpoint] }]]
puts "macro control pins: [llength $control_pins], reached from scan_en: [llength $macro_reached]"
foreach name [lrange $macro_reached 0 9] { puts "reached: $name" }

set figure [format "scan_en latest %.3f ns of %.1f ns, %d of %d pins reached, %d macro control pins reached" \
  $latest $window $reached [llength $expected] [llength $macro_reached]]
if {[llength $missing] > 0 || $reached != [llength $expected] || $over > 0 || [llength $macro_reached] > 0} { fail $figure }
puts "CHECK PASS $figure"
