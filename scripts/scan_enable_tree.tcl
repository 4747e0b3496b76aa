set layout $::env(LAYOUT)
set step $::env(SCAN_EN_STEP)
set corner $::env(SCAN_EN_CORNER)
set window 10.5
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
file mkdir $::env(OUT)

proc fail {message} {
  puts "CHECK FAIL $message"
  exit 1
}

if {$step ni {window rise}} { fail "unknown step $step" }

# the bound on the rise comes from the chain definition, unless SCAN_EN_RISE gives another
if {$step eq "rise"} {
  if {[info exists ::env(SCAN_EN_RISE)] && $::env(SCAN_EN_RISE) ne ""} {
    set bound $::env(SCAN_EN_RISE)
    set bound_source "SCAN_EN_RISE"
  } else {
    if {![file exists $::env(CHAIN_FILE)]} { fail "no chain definition $::env(CHAIN_FILE)" }
    set stream [open $::env(CHAIN_FILE)]
    set text [read $stream]
    close $stream
    if {![regexp {scan_en rises no earlier than ([0-9.]+) ns after the capture edge} $text -> bound]} {
      fail "$::env(CHAIN_FILE) states no earliest rise of scan_en"
    }
    set bound_source [file tail $::env(CHAIN_FILE)]
  }
  if {![string is double -strict $bound]} { fail "scan_en rise bound '$bound' is no number" }
}

# one corner, routed layout and the corner's extraction
switch $corner {
  slow { set cells slow_1p08V_125C; set macro_view slow_1p08V_125C }
  fast { set cells fast_1p32V_m40C; set macro_view fast_1p32V_m55C }
  default { fail "unknown corner $corner" }
}
set spef $layout/parasitics/$corner.spef
if {![file exists $spef]} { fail "no extraction $spef" }
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $sram/lef/$macro.lef }
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach macro $macros { read_liberty $sram/lib/${macro}_$macro_view.lib }
# the DEF, since the netlist leaves out the antenna diodes that the parasitics load
read_def $layout/6_final.def
read_spef $spef

# every scan flip-flop and clock gate takes scan_en at its SCE pin, but the spare cells, whose SCE is tied
set flops [get_cells -quiet -filter "ref_name !~ RM_* && full_name !~ spare_*" [all_registers -cells -edge_triggered]]
set gates [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp* && full_name !~ spare_*" *]
set expected [concat $flops $gates]
puts "corner $corner, scan flip-flops: [llength $flops], clock gates: [llength $gates]"
if {[llength $flops] == 0} { fail "no scan flip-flops found" }
set sce_pins {}
set missing {}
foreach cell $expected {
  set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SCE"]
  if {$pin eq ""} { lappend missing [get_full_name $cell] } else { lappend sce_pins $pin }
}

if {$step eq "window"} {
  # scan_en changes at time 0 behind the port's driver, in test mode, with the late derate
  create_clock -name scan_enable_change -period 20.0
  set_input_delay 0.0 -clock scan_enable_change [get_ports scan_en]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
  set_timing_derate -late 1.05

  # the bound makes each SCE pin an endpoint of paths from scan_en alone, so a pin fed from elsewhere has none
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
}

if {$step eq "rise"} {
  # capture mode as the sign-off times it, with scan_en set free again. it rises at the bound after the
  # capture edge at the ports, so each SCE pin's hold check against that same edge, which reaches the
  # cell through its clock tree, holds the rise off until the cell has captured
  set ::clock_tree_built 1
  read_sdc $::env(CAPTURE_SDC)
  unset_case_analysis [get_ports scan_en]
  set_input_delay $bound -clock scan_clk0 [get_ports scan_en]
  read_spef $spef

  set ends [find_timing_paths -from [get_ports scan_en] -path_delay min \
    -group_path_count 100000 -endpoint_path_count 1]
  set sce_names [dict create]
  foreach pin $sce_pins { dict set sce_names [get_full_name $pin] 1 }

  # per SCE pin: the scan_en arrival less the bound, and the clock arrival plus hold and uncertainty
  set report [open $::env(OUT)/rise.tsv w]
  puts $report "pin\tscan_en_arrival\tclock_plus_hold\tslack"
  set reached [dict create]
  set earliest ""
  set earliest_pin ""
  set latest ""
  set latest_pin ""
  set worst ""
  set worst_pin ""
  set other_failing {}
  foreach end $ends {
    set point [lindex [get_property $end points] end]
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $sce_names $name]} {
      # other ends of scan_en, such as the reset bypass, must hold too
      if {$slack < 0} { lappend other_failing $name }
      continue
    }
    # a hold slack is the arrival less the required time
    set arrival [get_property $point arrival]
    set required [expr {$arrival - $slack}]
    set arrival [expr {$arrival - $bound}]
    dict set reached $name 1
    puts $report [format "%s\t%.3f\t%.3f\t%.3f" $name $arrival $required $slack]
    if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival; set earliest_pin $name }
    if {$latest eq "" || $required > $latest} { set latest $required; set latest_pin $name }
    if {$worst eq "" || $slack < $worst} { set worst $slack; set worst_pin $name }
  }
  close $report
  foreach pin $sce_pins {
    set name [get_full_name $pin]
    if {![dict exists $reached $name]} { lappend missing $name }
  }
  puts "SCE pins: [llength $sce_pins] of [llength $expected] cells, with a hold check from scan_en: [dict size $reached]"
  foreach name [lrange $missing 0 9] { puts "no hold check: $name" }
  puts "other ends of scan_en: [expr {[llength $ends] - [dict size $reached]}], failing hold: [llength $other_failing]"
  foreach name [lrange $other_failing 0 9] { puts "failing: $name" }
  if {$worst_pin eq ""} { fail "no hold check from scan_en at any SCE pin" }
  report_checks -from [get_ports scan_en] -to $worst_pin -path_delay min -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 > $::env(OUT)/worst.rpt
  puts [format "earliest scan_en arrival %.3f ns at %s" $earliest $earliest_pin]
  puts [format "latest clock arrival plus hold %.3f ns at %s" $latest $latest_pin]
  puts [format "worst hold slack %.3f ns at %s" $worst $worst_pin]

  # the bound must cover the whole block at once, and each pin must hold on its own
  set needed [expr {$latest - $earliest}]
  set figure [format "scan_en rise at %s ns after the capture edge (%s), %s corner, needs more than %.3f ns, worst pin slack %.3f ns, %d of %d pins checked" \
    $bound $bound_source $corner $needed $worst [dict size $reached] [llength $expected]]
  if {[llength $missing] > 0 || $needed >= $bound || $worst < 0 || [llength $other_failing] > 0} { fail $figure }
  puts "CHECK PASS $figure"
}
