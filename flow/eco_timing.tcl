set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set report $::env(TIMING_REPORT)
set spef $::env(TIMING_LAYOUT)/parasitics/$corner.spef

# the typical corner takes the slow corner's files at 1.2 V and 25 C
if { $corner eq "typical" } {
  set libs [string map {slow_1p08V_125C typ_1p20V_25C} $::env(SLOW_LIB_FILES)]
} else {
  set libs $::env([string toupper $corner]_LIB_FILES)
}
foreach lib $libs { read_liberty $lib }
read_db $::env(TIMING_LAYOUT)/6_final.odb

# the constraints measure the clock tree's mean arrival for the port delays, so the parasitics come
# first, and are read again after the constraints, whose set_load is timed wrongly until then
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(DESIGN_HOME)/constraints/$mode.sdc
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
read_spef $spef

# worst slack over all path groups, and the count of failing ends
proc worst { side } {
  set slack none
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set value [get_property $path slack]
    if { $slack eq "none" || $value < $slack } {
      set slack $value
    }
  }
  set ends [find_timing_paths -path_delay $side -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]
  return [list [expr { $slack eq "none" ? $slack : [format %.3f $slack] }] [llength $ends]]
}

set layout [file tail $::env(TIMING_LAYOUT)]
set summary [open $report.txt w]
foreach side {max min} {
  lassign [worst $side] slack count
  puts $summary "$layout $mode $corner $side $slack $count"
}
foreach kind {max_capacitance max_slew max_fanout} {
  puts $summary "$layout $mode $corner $kind [sta::${kind}_violation_count]"
}
close $summary

report_checks -path_delay max -group_path_count 5 -format end > $report.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $report.rpt
report_checks -path_delay max -fields {slew cap} -digits 3 >> $report.rpt
report_checks -path_delay min -fields {slew cap} -digits 3 >> $report.rpt
report_check_types -max_capacitance -max_slew -max_fanout -violators >> $report.rpt

# ends within 100 ps of hold, for the ECO
set ends [open $report.hold w]
foreach end [find_timing_paths -path_delay min -slack_max 0.1 -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_full_name [get_property $end startpoint]]
  puts $ends "[get_full_name [get_property $end endpoint]] [format %.4f [get_property $end slack]] $start"
}
close $ends

# drivers loaded past 80% of their capacitance limit, for the ECO. a net under case
# analysis is not checked, so the scan inputs' nets count in shift and capture alone
set loaded [open $report.capacitance w]
foreach net [get_nets *] {
  if { [get_property $net capacitance] < 0.05 } {
    continue
  }
  with_output_to_variable text { report_check_types -max_capacitance -net $net -verbose -digits 4 }
  if { [regexp {Pin (\S+) .*max capacitance\s+([0-9.]+)\s+capacitance\s+([0-9.]+)} $text -> pin limit load] && $load > 0.8 * $limit } {
    puts $loaded "$pin $load $limit"
  }
}
close $loaded
