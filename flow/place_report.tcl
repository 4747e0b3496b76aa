# ties that the legaliser moved out of reach
source [file join $::env(FLOW_DIR) ties_placed.tcl]

# placed timing at the slow corner, worst paths by unit
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)

report_design_area
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $reports/3_place_paths.rpt

proc unit_of { pin } {
  set name [get_full_name $pin]
  if { [regexp {^([^./]+)[./]} $name -> unit] } {
    return $unit
  }
  return "(port)"
}

set table [open $reports/3_place_worst.txt w]
puts $table [format "%8s  %-14s %-14s %s" slack_ns start_unit end_unit "start -> end"]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  puts $table [format "%8.3f  %-14s %-14s %s -> %s" [get_property $path_end slack] [unit_of $start] [unit_of $end] \
    [get_full_name $start] [get_full_name $end]]
}
close $table

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
