set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set out $::env(TIMING_OUT)
set paths 10

# the corner's extraction, as the sign-off reads it
set spef $::env(TIMING_LAYOUT)/parasitics/$corner.spef
if { ![file exists $spef] } {
  error "no extraction $spef for corner $corner"
}

foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_def $::env(TIMING_DEF)
read_spef $spef

# the routed tree's latency counts, as in the sign-off. the parasitics are read again after the
# constraints, whose set_load is timed wrongly until then
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
read_spef $spef

proc clock_name { clock } {
  if { $clock eq "NULL" || $clock eq "" } {
    return "-"
  }
  return [get_name $clock]
}

proc point_name { point } {
  return [string map {\\ {}} [get_full_name $point]]
}


set stream [open $out w]
puts $stream "# mode $mode, corner $corner"
puts $stream "# layout [file tail [file dirname $::env(TIMING_DEF)]]/[file tail $::env(TIMING_DEF)], parasitics [file tail [file dirname $spef]]/[file tail $spef]"
puts $stream "# constraints [file tail $::env(TIMING_SDC)], libraries [join [lmap lib $::env(TIMING_LIBS) { file tail $lib }] {, }]"
foreach side {max min} {
  set check [expr { $side eq "max" ? "setup" : "hold" }]
  set failing [llength [find_timing_paths -path_delay $side -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]]

  # worst paths to distinct endpoints over every path group. a later search frees these paths
  set found [find_timing_paths -path_delay $side -group_path_count $paths -endpoint_path_count 1 -sort_by_slack]
  set found [lrange $found 0 [expr { $paths - 1 }]]
  if { [llength $found] == 0 } {
    error "no $check paths in mode $mode at corner $corner"
  }
  puts $stream ""
  puts $stream "$check worst [format %.3f [get_property [lindex $found 0] slack]] ns, failing endpoints $failing"
  puts $stream [format "%-5s %4s %9s  %-10s %-10s %s -> %s" check rank slack launch capture startpoint endpoint]
  set rank 0
  foreach path $found {
    incr rank
    puts $stream [format "%-5s %4d %9.3f  %-10s %-10s %s -> %s" $check $rank [get_property $path slack] \
      [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
      [point_name [get_property $path startpoint]] [point_name [get_property $path endpoint]]]
  }
}
close $stream

# the worst path of each kind in full, beside the list
report_checks -path_delay max -format full_clock_expanded -digits 3 > [file rootname $out].paths
report_checks -path_delay min -format full_clock_expanded -digits 3 >> [file rootname $out].paths
puts "timing: [file tail $out] written"
