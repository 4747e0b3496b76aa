set eco $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# the slow corner in functional mode, timed as sign-off times it: its parasitics first, since the
# constraints measure the clock tree for the port delays, and again after the constraints' set_load
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(ECO_INPUT)/6_final.odb
set block [ord::get_db_block]
set spef $::env(ECO_INPUT)/parasitics/slow.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(DESIGN_HOME)/constraints/func.sdc
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
read_spef $spef

remove_fillers
set_routing_layers -signal Metal2-Metal5
global_route -start_incremental
set changed {}

# hold in every mode at both corners
# eco_timing.tcl timed each mode and corner of the routed layout in a session of its own and listed
# the ends with less than 100 ps of hold slack. that timing reads hold within 1 ps of sign-off's. the
# margin covers an end that shares its input net with a padded one: init_wait[9] lost 9 ps at slow and
# 3 ps at fast when refresh_interval[9] got its delay cell
set hold_margin 0.01
# an output port's delay counts from the register nearest the tree's mean arrival, which the ECO's
# own cells can move to another register. on derivative B's layout of the routed clock repair the
# new reference pin arrived 45 ps later at the fast corner, and 31 dfi_wrdata ends lost that much
set port_hold_margin 0.05
set worst {}
foreach list [glob $::env(ECO_TIMING)/base_*.hold] {
  set file [open $list]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line pin slack
    if { $pin eq "" } {
      continue
    }
    set margin $hold_margin
    if { [llength [get_ports -quiet $pin]] } {
      set margin $port_hold_margin
    }
    if { $slack < $margin && (![dict exists $worst $pin] || $slack < [dict get $worst $pin]) } {
      dict set worst $pin $slack
    }
  }
  close $file
}
foreach {name slack} [lsort -stride 2 -index 1 -real $worst] {
  set pin [get_pins -quiet $name]
  # an output port's end gets its delay cell ahead of the port buffer
  set port [get_ports -quiet $name]
  if { [llength $pin] == 0 && [llength $port] == 1 } {
    set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    set pin [get_pins -of_objects [get_property $driver instance] -filter "direction == input"]
  }
  if { [llength $pin] != 1 } {
    utl::error FLW 958 "hold end $name names [llength $pin] pins"
  }
  set setup none
  foreach path [find_timing_paths -to $pin -path_delay max] {
    set setup [format %.3f [get_property $path slack]]
  }
  # one sg13g2_dlygate4sd1_1 gave 75 to 80 ps at the fast corner ahead of an output port's buffer
  # (apb_prdata, shift, from -0.082 to -0.004 ns), so a larger shortfall takes a longer cell, as
  # long as the setup slack at slow covers its extra delay there (0.08 and 0.36 ns)
  set shortfall [expr { ([llength $port] ? $port_hold_margin : $hold_margin) - $slack }]
  set delay_master sg13g2_dlygate4sd1_1
  if { $shortfall > 0.06 && ($setup eq "none" || $setup > 0.4) } {
    set delay_master sg13g2_dlygate4sd2_1
  }
  if { $shortfall > 0.1 && ($setup eq "none" || $setup > 0.7) } {
    set delay_master sg13g2_dlygate4sd3_1
  }
  utl::info FLW 951 "hold [format %.3f $slack] ns, setup at slow $setup ns at $name, $delay_master"
  set delay_cell [insert_buffer -buffer_cell $delay_master -load_pins $pin -buffer_name eco_hold -net_name eco_hold]
  lappend changed [get_full_name $delay_cell]
}
utl::info FLW 952 "[dict size $worst] delay cells for hold"

# the next drive strength of a cell's family, or none
proc larger_cell { master } {
  if { [regexp {^(.*_)([0-9]+)$} $master -> family size] } {
    return [get_lib_cells -quiet */${family}[expr { 2 * $size }]]
  }
  return {}
}

# setup in func at slow, the session's own timing: on a path under the release's floor, a driver whose
# output slew exceeds 1 ns, a small cell at the end of a long net, moves to the next drive strength of
# its family. the repair before routing sized such drivers down from estimates (run release-1.5)
set setup_floor $::env(SETUP_SLACK_MARGIN)
set slow_drivers {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_floor -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] eq "output" && [get_property $pin slew_max] > 1.0 } {
      set inst [get_property $pin instance]
      if { [lsearch -exact $slow_drivers [get_full_name $inst]] < 0 } {
        lappend slow_drivers [get_full_name $inst]
        set master [get_property $inst ref_name]
        set larger [larger_cell $master]
        if { [llength $larger] == 0 } {
          utl::warn FLW 960 "[get_full_name $pin] ($master) on a path of [format %.3f [get_property $path slack]] ns has no larger cell"
          continue
        }
        utl::info FLW 961 "[get_full_name $inst] $master drives a slew of [format %.3f [get_property $pin slew_max]] ns on a path of [format %.3f [get_property $path slack]] ns, now [get_name [lindex $larger 0]]"
        replace_cell $inst [lindex $larger 0]
        lappend changed [get_full_name $inst]
      }
    }
  }
}

# capacitance in every mode at both corners, from the same sessions' lists
# a driver loaded past 90% of its limit moves to the next drive strength of its family, because
# rerouting the changed nets beside a net raised its capacitance by 9% in eco-01 (206 to 224 fF)
set capacitance_margin 0.9
set loaded {}
foreach list [glob $::env(ECO_TIMING)/base_*.capacitance] {
  set file [open $list]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line name load limit
    if { $name ne "" && $load > $capacitance_margin * $limit && (![dict exists $loaded $name] || $load / $limit > [dict get $loaded $name ratio]) } {
      dict set loaded $name [dict create load $load limit $limit ratio [expr { $load / $limit }]]
    }
  }
  close $file
}
dict for {name check} $loaded {
  set load [dict get $check load]
  set limit [dict get $check limit]
  set pin [get_pins $name]
  set inst [get_property $pin instance]
  set master [get_property $inst ref_name]
  set larger [larger_cell $master]
  if { [llength $larger] == 0 } {
    utl::warn FLW 953 "$name ($master) loaded to $load of $limit pF has no larger cell"
    continue
  }
  utl::info FLW 954 "[get_full_name $inst] $master drives $load of $limit pF, now [get_name [lindex $larger 0]]"
  # the chains' dont_touch port buffers may be sized, though never removed
  set db_inst [$block findInst [get_full_name $inst]]
  set held [$db_inst isDoNotTouch]
  $db_inst setDoNotTouch 0
  replace_cell $inst [lindex $larger 0]
  $db_inst setDoNotTouch $held
  lappend changed [get_full_name $inst]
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
if { [catch { check_placement -verbose }] } {
  # a wider cell that finds no gap among locked neighbours is legalized again with the cells within
  # 20 um of each changed cell free to move
  set reach [ord::microns_to_dbu 20.0]
  set near {}
  foreach name $changed {
    set box [[$block findInst $name] getBBox]
    lappend near [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
      [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]]
  }
  set locked {}
  set freed {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $changed [$inst getName]] >= 0 } {
      continue
    }
    set box [$inst getBBox]
    set free 0
    foreach area $near {
      lassign $area x1 y1 x2 y2
      if { [$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2 } {
        set free 1
        break
      }
    }
    if { $free } {
      lappend freed [list $inst {*}[$inst getLocation]]
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  # a neighbour that moved has its nets routed again with the changed cells'
  foreach item $freed {
    lassign $item inst x y
    if { [list $x $y] ne [$inst getLocation] } {
      lappend changed [$inst getName]
      utl::info FLW 959 "[$inst getName] moved to legalize a changed cell"
    }
  }
}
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
