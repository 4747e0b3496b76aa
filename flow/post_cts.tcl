# port budgets follow the tree, so timing is repaired here against the propagated clocks
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# mean clock arrival at the flops behind one clock mux, through the tree's buffers and gates
proc tree_arrival { mux } {
  set nets [list [[[[ord::get_db_block] findInst $mux] findITerm X] getNet]]
  set sum 0.0
  set count 0
  while { [llength $nets] } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^sg13g2_(buf|inv|slgcp)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      } elseif { [string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "CLK" } {
        set sum [expr { $sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise] }]
        incr count
      }
    }
  }
  set start [get_property [get_pins $mux/X] arrival_max_rise]
  return [expr { $sum / $count - $start }]
}

# in test the register bus tree runs on scan_clk0 beside group 0, whose tree below its mux is deeper.
# delay cells on the scan clock input of the register bus mux make up the difference there, so that
# hold and port skew in shift and capture see one tree; the functional input is left as it is
set_case_analysis 0 [get_ports test_mode]
set difference [expr { [tree_arrival u_clk_mux_g0.u_cell] - [tree_arrival u_clk_mux_apb.u_cell] }]
unset_case_analysis [get_ports test_mode]
set delay_cells [expr { max(0, round($difference / 0.6)) }]
utl::info FLW 941 "register bus tree [format %.3f $difference] ns ahead of group 0 below the muxes, $delay_cells delay cells on its scan clock"
for { set i 0 } { $i < $delay_cells } { incr i } {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins u_clk_mux_apb.u_cell/A1] \
    -buffer_name scan_clk_apb_delay -net_name scan_clk_apb_delayed
}
if { $delay_cells } {
  set_dont_touch [get_cells scan_clk_apb_delay*]
}

# worst hold slack over some pins at each corner
proc worst_hold { pins } {
  set worst {}
  foreach corner {slow fast} {
    set slack 1.0
    foreach path [find_timing_paths -corner $corner -path_delay min -to $pins -group_path_count 1 -endpoint_path_count 1] {
      set slack [expr { min($slack, [get_property $path slack]) }]
    }
    lappend worst $slack
  }
  return $worst
}

proc worst_setup { pins } {
  set slack none
  foreach path [find_timing_paths -corner slow -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1] {
    set slack [format %.3f [get_property $path slack]]
  }
  return $slack
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc net_loads { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

# macro clocks ahead of the registers
# an SRAM input needs 0.9 to 1.4 ns of hold at the slow corner and 0.35 to 0.65 ns at the fast one,
# more than its registers' clock to output gives. so each macro's leaf buffer is hung one level
# higher up its tree at a time, until both corners meet the hold margin, in place of delay cells on
# its inputs. the inputs pay setup that they have to spare, and the read data gains as much
set hold_margin $::env(HOLD_SLACK_MARGIN)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]

  # all its clock pins on one leaf of its own, so that no register moves with it
  set clock_pins {}
  foreach pin {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
    lappend clock_pins [$macro findITerm $pin]
  }
  set leaf_net NULL
  foreach iterm $clock_pins {
    set net [$iterm getNet]
    set own 1
    foreach load [$net getITerms] {
      if { [$load isInputSignal] && [$load getInst] ne $macro } {
        set own 0
      }
    }
    if { $own } {
      set leaf_net $net
      break
    }
  }
  if { $leaf_net eq "NULL" } {
    set net [[lindex $clock_pins 0] getNet]
    set shared {}
    foreach iterm $clock_pins {
      if { [$iterm getNet] eq $net } {
        lappend shared $name/[[$iterm getMTerm] getName]
      }
    }
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $shared] -buffer_name macro_clock -net_name macro_clock
    set leaf_net [[lindex $clock_pins 0] getNet]
  }
  foreach iterm $clock_pins {
    set net [$iterm getNet]
    if { $net ne $leaf_net } {
      $iterm disconnect
      $iterm connect $leaf_net
      if { [net_loads $net] == 0 } {
        odb::dbInst_destroy [net_driver $net]
        odb::dbNet_destroy $net
      }
    }
  }
  set leaf [net_driver $leaf_net]
  estimate_parasitics -placement
  set leaf_input [$leaf findITerm A]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  lassign [worst_hold $inputs] slow fast
  set before [format "%.3f and %.3f" $slow $fast]
  set setup_before [worst_setup $inputs]
  set levels 0
  while { min($slow, $fast) < $hold_margin } {
    # the next net up the tree with a load to spare under the fanout limit of 8. no leaf goes on a
    # trunk net, whose wide spacing rule its leg would share: such legs crowded the east band's
    # upright tracks beside the ADAS write row, and global routing ended 18 tracks over
    set net [$leaf_input getNet]
    set target NULL
    while { $target eq "NULL" } {
      set driver [net_driver $net]
      if { ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
        break
      }
      set net [[$driver findITerm A] getNet]
      set above [net_driver $net]
      if { $above eq "NULL" || ![string match sg13g2_buf_* [[$above getMaster] getName]] || [$net getNonDefaultRule] ne "NULL" } {
        break
      }
      incr levels
      if { [net_loads $net] < 8 } {
        set target $net
      }
    }
    if { $target eq "NULL" } {
      break
    }
    $leaf_input disconnect
    $leaf_input connect $target
    estimate_parasitics -placement
    lassign [worst_hold $inputs] slow fast
  }
  utl::info FLW 981 "$name clocked $levels levels higher: hold at slow and fast $before now [format "%.3f and %.3f" $slow $fast] ns, setup at its inputs $setup_before now [worst_setup $inputs] ns"
}

# clock slew at the slow corner
# the final constraints limit the transition of every clock pin to 0.19 ns, and the repairs leave the
# clock nets alone. on run area-01's layout extraction read up to 55 ps above this estimate on nets
# off the trunks driven by a cell with a larger size, and up to 21 ps on trunks and under the largest
# cells. each such net gets the next size of its driver until its pins meet the limit less a gap:
# 21 ps on trunks and under the largest cells, and 37 ps elsewhere, where the long nets that missed
# by more are judged again along their global routes below and every net after routing. a gap of
# 55 ps enlarged 62 and 88 more drivers on the two levels, and derivative B's power rose over its goal
set slew_limit 0.19
set next_size {
  sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16
  sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16
  sg13g2_mux2_1 sg13g2_mux2_2
}
set resized 0
set split 0

# the scan clocks' port buffers, which the layout's constraints leave unclocked, can be given a size
if { [info exists ::env(CLOCK_PORT_BUFFER)] } {
  lassign $::env(CLOCK_PORT_BUFFER) port_pattern port_master
  foreach port [get_ports $port_pattern] {
    foreach load [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if { [string match sg13g2_buf_* [get_property [get_lib_cells -of_objects $cell] name]] } {
        set db_inst [$block findInst [get_full_name $cell]]
        set held [$db_inst isDoNotTouch]
        $db_inst setDoNotTouch 0
        replace_cell $cell $port_master
        $db_inst setDoNotTouch $held
        utl::info FLW 998 "[get_full_name $port] port buffer [get_full_name $cell] now $port_master"
      }
    }
  }
  estimate_parasitics -placement
}

for { set pass 1 } { $pass <= 4 } { incr pass } {
  set changed 0
  foreach pin [get_pins -hierarchical *] {
    if { [get_property $pin direction] ne "output" || ![sta::is_clock $pin] } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set inst [$block findInst [get_full_name $cell]]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    set master [[$inst getMaster] getName]
    if { [dict exists $next_size $master] && [$net getNonDefaultRule] eq "NULL" } {
      set gap 0.037
    } else {
      set gap 0.021
    }
    set worst [get_property $pin slew_max]
    set loads {}
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set worst [expr { max($worst, [get_property $load slew_max]) }]
      lappend loads $load
    }
    if { $worst <= $slew_limit - $gap || [$inst isDoNotTouch] } {
      continue
    }
    if { [dict exists $next_size $master] } {
      replace_cell $cell [dict get $next_size $master]
      incr resized
      incr changed
    } elseif { [llength $loads] > 1 } {
      # the far half of the loads, by distance from the driver, on a buffer halfway to their centre
      lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
      set distances {}
      foreach load $loads {
        set iterm [[$block findInst [get_full_name [get_cells -of_objects $load]]] findITerm [get_property $load lib_pin_name]]
        lassign [$iterm getAvgXY] found load_x load_y
        lappend distances [list $load [expr { abs($load_x - $x) + abs($load_y - $y) }] $load_x $load_y]
      }
      set far [lrange [lsort -real -decreasing -index 1 $distances] 0 [expr { [llength $distances] / 2 - 1 }]]
      set sum_x 0
      set sum_y 0
      foreach row $far {
        set sum_x [expr { $sum_x + [lindex $row 2] }]
        set sum_y [expr { $sum_y + [lindex $row 3] }]
      }
      set units [$block getDbUnitsPerMicron]
      set location [list [expr { ($x + $sum_x / [llength $far]) / 2.0 / $units }] [expr { ($y + $sum_y / [llength $far]) / 2.0 / $units }]]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap row $far { lindex $row 0 }] -location $location \
        -buffer_name clock_slew -net_name clock_slew
      incr split
      incr changed
    } else {
      utl::warn FLW 996 "clock net of [$inst getName] ($master) reads [format %.3f $worst] ns at the slow corner, with no larger driver"
    }
  }
  if { $changed == 0 } {
    break
  }
  estimate_parasitics -placement
}
utl::info FLW 997 "clock nets over [format %.3f [expr { $slew_limit - 0.037 }]] ns (trunks and largest drivers [format %.3f [expr { $slew_limit - 0.021 }]] ns) at the slow corner: $resized drivers resized, $split nets split"

# clock slew along the global routes
# the macros close every upright layer over the field, so a clock net between two channels runs
# round a row through a column gap or the field's edge, up to three times its length by placement.
# the estimate from placement missed such a net by 0.05 ns on release 1.5's derivative B. on the
# 3,837 clock nets off the trunks of release 1.5's two layouts, extraction read at most 0.037 ns
# above the larger of the estimates from placement and from the global routes, so each such net is
# held to the limit less that by both. a largest driver gets a buffer halfway along the route to
# its worst load, at the price of its power and of the delay that it adds to its branch. nets whose pins span less than 100 um stay with the margins above, since on those
# extraction read at most 0.023 ns above the estimate from placement. the trunks, whose wide rule
# the global routes do not price, are judged after detailed routing (flow/post_route.tcl)
source [file join [file dirname [info script]] clock_route.tcl]

set routed_resized 0
set routed_split 0
set routed_limit [expr { $slew_limit - 0.037 }]
set short_span [ord::microns_to_dbu 100.0]
for { set pass 1 } { $pass <= 8 } { incr pass } {
  detailed_placement
  global_route -allow_congestion
  set drivers {}
  foreach pin [get_pins -hierarchical *] {
    if { [get_property $pin direction] eq "output" && [sta::is_clock $pin] } {
      lappend drivers $pin
    }
  }
  set worst [dict create]
  foreach estimate {placement global_routing} {
    estimate_parasitics -$estimate
    foreach pin $drivers {
      set slew [get_property $pin slew_max]
      foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set slew [expr { max($slew, [get_property $load slew_max]) }]
      }
      if { ![dict exists $worst $pin] || $slew > [dict get $worst $pin] } {
        dict set worst $pin $slew
      }
    }
  }
  set changed 0
  foreach pin $drivers {
    set cell [get_cells -of_objects $pin]
    set inst [$block findInst [get_full_name $cell]]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    set span [$net getTermBBox]
    if { [dict get $worst $pin] <= $routed_limit || [$inst isDoNotTouch] || [$net getNonDefaultRule] ne "NULL"
         || [$span dx] + [$span dy] < $short_span } {
      continue
    }
    set master [[$inst getMaster] getName]
    if { [dict exists $next_size $master] && [dict get $next_size $master] ne $master } {
      replace_cell $cell [dict get $next_size $master]
      incr routed_resized
      incr changed
    } elseif { [llength [split_on_route $pin clock_route]] } {
      incr routed_split
      incr changed
    } else {
      utl::warn FLW 995 "clock net [$net getName] reads [format %.3f [dict get $worst $pin]] ns at the slow corner, with no free place in the middle of its route"
    }
  }
  if { $changed == 0 } {
    break
  }
}
if { $changed } {
  utl::warn FLW 992 "clock nets still changed in the last pass along the global routes"
}
utl::info FLW 993 "clock nets over [format %.3f $routed_limit] ns at the slow corner by placement or global routes: $routed_resized drivers resized, $routed_split nets split"
estimate_parasitics -placement

repair_timing_helper
detailed_placement
