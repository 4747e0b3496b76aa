# clock slew on the routed layout
# on release 1.5's layouts the estimates before routing read a clock trunk up to 0.05 ns under its
# extraction and up to 0.10 ns over it, since the global routes do not price the trunks' wide rule
# and their detailed routes differ. so the trunks are judged here, and every other clock net again,
# by an extraction of the routed metal at the slow corner. a net over the final constraints' limit
# less 10 ps gets the next size of its driver, or a buffer halfway along its route, and is routed
# again. the margin covers the timing ECO's rerouting and this extraction's difference from the
# sign-off's, which was within 3 ps on every trunk of release 1.5's derivative B
source [file join [file dirname [info script]] clock_route.tcl]

set block [ord::get_db_block]
set slew_limit 0.19
set routed_limit [expr { $slew_limit - 0.010 }]
set next_size {
  sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16
  sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16
  sg13g2_mux2_1 sg13g2_mux2_2
}
set extraction $::env(RESULTS_DIR)/clock_slew
file mkdir $extraction

# the kit's cut resistances for the extraction, as the final extraction takes them, and the flow's
# own values back afterwards
set cut_resistance {}
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] eq "CUT" } {
    dict set cut_resistance [$layer getName] [$layer getResistance]
  }
}

set resized 0
set split 0
for { set pass 1 } { $pass <= 5 } { incr pass } {
  source $::env(DESIGN_HOME)/flow/cut_resistance.tcl
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  dict for {name resistance} $cut_resistance {
    [[ord::get_db_tech] findLayer $name] setResistance $resistance
  }

  # wire capacitance 12% over nominal at the slow corner, as the final extraction scales it
  write_spef $extraction/nominal.spef
  set file [open $extraction/nominal.spef]
  set text [read $file]
  close $file
  if { [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT 1.12 PF" text] != 1 } {
    utl::error FLW 991 "$extraction/nominal.spef has no capacitance unit of 1 PF"
  }
  set file [open $extraction/slow.spef w]
  puts -nonewline $file $text
  close $file
  read_spef -corner slow $extraction/slow.spef

  set over {}
  foreach pin [get_pins -hierarchical *] {
    if { [get_property $pin direction] ne "output" || ![sta::is_clock $pin] } {
      continue
    }
    set slew [get_property $pin slew_max]
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set slew [expr { max($slew, [get_property $load slew_max]) }]
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if { $slew > $routed_limit && ![$inst isDoNotTouch] } {
      lappend over [list $pin $slew]
    }
  }
  if { [llength $over] == 0 || $pass == 5 } {
    break
  }

  global_route -start_incremental
  set changed {}
  foreach item $over {
    lassign $item pin slew
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    utl::info FLW 990 "clock net of [get_full_name $pin] ($master) reads [format %.3f $slew] ns at the slow corner as routed"
    if { [dict exists $next_size $master] && [dict get $next_size $master] ne $master } {
      replace_cell $cell [dict get $next_size $master]
      lappend changed [get_full_name $cell]
      incr resized
    } else {
      set buffer [split_on_route $pin clock_routed]
      if { [llength $buffer] } {
        lappend changed [get_full_name $buffer]
        incr split
      } else {
        utl::warn FLW 989 "clock net of [get_full_name $pin] has no free place in the middle of its route"
      }
    }
  }

  # the new and resized cells legalized among the others, which stay, and their nets routed again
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
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_clock_drc.rpt -droute_end_iter 64 -verbose 1
  if { [check_antennas] } {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_clock_drc.rpt -droute_end_iter 64 -verbose 1
  }
}
if { [llength $over] } {
  utl::warn FLW 988 "clock nets still over [format %.3f $routed_limit] ns after the last pass"
}
utl::info FLW 987 "clock nets over [format %.3f $routed_limit] ns at the slow corner as routed: $resized drivers resized, $split nets split"
