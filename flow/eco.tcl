set eco $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set platform $::env(PLATFORM_DIR)
set rules $platform/rcx_patterns.rules

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(ECO_INPUT)/6_final.odb
set block [ord::get_db_block]

# capture mode, where the group trees are not balanced
set ::clock_tree_built 1
read_sdc $::env(DESIGN_HOME)/constraints/capture.sdc
source $::env(DESIGN_HOME)/flow/cut_resistance.tcl
extract_parasitics -for_timing -ext_model_file $rules
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $reports/eco_capture_fast_hold_before.rpt

remove_fillers
set_routing_layers -signal Metal2-Metal5
global_route -start_incremental
set changed {}

# hold in capture mode
# sign-off extracts the fast corner at its own minimum RC, which read macro input ends up to 28 ps short
# of this extraction, so every end under 50 ps of hold slack gets a delay cell ahead of its data pin. an
# input's budget counts from its group's mean clock arrival, which moves with the wires while the
# register bus tree's delay cells do not: apb_pwdata ends read 47 ps short, so ends fed from a port get 60
set hold_margin 0.05
set port_hold_margin 0.06
set ends {}
foreach end [find_timing_paths -path_delay min -corner fast -slack_max $port_hold_margin -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_property [get_property $end startpoint] full_name]
  set from_port [llength [get_ports -quiet $start]]
  if { [get_property $end slack] < ($from_port ? $port_hold_margin : $hold_margin) } {
    lappend ends $end
  }
}
foreach end $ends {
  set pin [get_property $end endpoint]
  utl::info FLW 951 "hold [format %.3f [get_property $end slack]] ns at [get_full_name $pin]"
  set delay_cell [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -buffer_name eco_hold -net_name eco_hold]
  lappend changed [get_full_name $delay_cell]
}
utl::info FLW 952 "[llength $ends] delay cells for hold"

# capacitance
# sign-off's slow extraction reads about 9% more wire capacitance than the flow's, so a driver loaded
# past 90% of its limit moves to the next drive strength of its family
proc capacitance_limit { net } {
  with_output_to_variable text { report_check_types -max_capacitance -net $net -corner slow -verbose }
  if { [regexp {max capacitance\s+([0-9.]+)\s+capacitance\s+([0-9.]+)} $text -> limit load] } {
    return [list $limit $load]
  }
  return {}
}
foreach net [get_nets *] {
  if { [get_property $net capacitance] < 0.05 } {
    continue
  }
  set check [capacitance_limit $net]
  if { $check eq {} || [lindex $check 1] <= 0.9 * [lindex $check 0] } {
    continue
  }
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    set inst [get_property $pin instance]
    set master [get_property $inst ref_name]
    if { ![regexp {^(.*_)([0-9]+)$} $master -> family size] } {
      continue
    }
    set larger [get_lib_cells -quiet */${family}[expr { 2 * $size }]]
    if { [llength $larger] == 0 } {
      utl::warn FLW 953 "[get_full_name $pin] loaded to $check has no larger $family cell"
      continue
    }
    utl::info FLW 954 "[get_full_name $inst] $master drives [lindex $check 1] of [lindex $check 0] pF, now [get_name [lindex $larger 0]]"
    # the chains' dont_touch port buffers may be sized, though never removed
    set db_inst [$block findInst [get_full_name $inst]]
    set held [$db_inst isDoNotTouch]
    $db_inst setDoNotTouch 0
    replace_cell $inst [lindex $larger 0]
    $db_inst setDoNotTouch $held
    lappend changed [get_full_name $inst]
  }
}
write_db $eco/eco_1_edit.odb

# legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed [$inst getName]] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
write_db $eco/eco_2_place.odb

# reroute every net on a changed cell
global_connect
set nets {}
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0 } {
      lappend nets $net
    }
  }
}
foreach net $nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 955 "[llength $nets] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
if { [file size $reports/eco_route_drc.rpt] > 0 } {
  utl::error FLW 956 "routing violations remain, see $reports/eco_route_drc.rpt"
}
if { [check_antennas -report_file $reports/eco_antennas.rpt] > 0 } {
  utl::error FLW 957 "antenna violations remain, see $reports/eco_antennas.rpt"
}
write_db $eco/eco_3_route.odb

filler_placement $::env(FILL_CELLS)
global_connect
write_db $eco/6_1_fill.odb
file copy -force $::env(ECO_INPUT)/6_1_fill.sdc $eco/6_1_fill.sdc
