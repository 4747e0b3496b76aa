set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set report $::env(TIMING_REPORT)
set platform $::env(PLATFORM_DIR)

foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(TIMING_LAYOUT)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(DESIGN_HOME)/constraints/$mode.sdc
source $::env(DESIGN_HOME)/flow/cut_resistance.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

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
report_checks -path_delay min -fields {slew cap} -digits 3 >> $report.rpt
report_check_types -max_capacitance -max_slew -max_fanout -violators >> $report.rpt
