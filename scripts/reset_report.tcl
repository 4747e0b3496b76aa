set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set out $::env(REPORT_OUT)

foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_def $::env(REPORT_DEF)

# the corner's extraction where the layout has one, else the placement's estimate
set spef ""
if { [info exists ::env(REPORT_LAYOUT)] } {
  set spef $::env(REPORT_LAYOUT)/parasitics/$corner.spef
  if { ![file exists $spef] } {
    error "no extraction $spef for corner $corner"
  }
  read_spef $spef
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
if { $spef ne "" } {
  foreach clock [all_clocks] {
    if { ![$clock is_virtual] } {
      set_propagated_clock $clock
    }
  }
  read_spef $spef
} else {
  source $::env(REPORT_RC)
  estimate_parasitics -placement
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# loads behind a net through buffers, with the buffers and each load's depth
proc reach { net } {
  set buffers {}
  set loads {}
  set nets [list [list $net 0]]
  while { [llength $nets] } {
    lassign [lindex $nets end] net depth
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] } {
        set output [output_net $inst]
        lappend buffers [list $inst $depth [expr { [llength [$output getITerms]] - 1 }]]
        lappend nets [list $output [expr { $depth + 1 }]]
      } else {
        lappend loads [list $iterm $depth]
      }
    }
  }
  return [list $buffers $loads]
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set block [ord::get_db_block]
set stream [open $out w]
puts $stream "# mode $mode, corner $corner, layout [file tail [file dirname $::env(REPORT_DEF)]]/[file tail $::env(REPORT_DEF)],\
  parasitics [expr { $spef eq "" ? "placement estimate" : [file tail $spef] }]"
puts $stream [format "%-5s %6s %6s %7s %8s %9s %9s %9s %9s  %s" tree loads levels buffers fanout \
  insert_min insert_max recovery removal cells]
foreach {tree synchronizer} {core u_core_rst_sync apb u_apb_rst_sync} {
  # the multiplexer behind the synchronizer: the cell of its output's fanout that reaches reset pins
  set sync_out ""
  foreach inst [$block getInsts] {
    if { [string match "${synchronizer}.sync_out*" [$inst getName]] } {
      set sync_out [output_net $inst]
    }
  }
  if { $sync_out eq "" } {
    error "no output flip-flop of $synchronizer"
  }
  set mux ""
  foreach item [lindex [reach $sync_out] 1] {
    set inst [[lindex $item 0] getInst]
    set net [output_net $inst]
    if { $net eq "NULL" } {
      continue
    }
    foreach load [lindex [reach $net] 1] {
      if { [[[lindex $load 0] getMTerm] getName] eq "RESET_B" } {
        set mux $inst
      }
    }
  }
  if { $mux eq "" } {
    error "no reset multiplexer behind $synchronizer"
  }
  lassign [reach [output_net $mux]] buffers loads

  set cells [dict create]
  set fanout [expr { [llength [[output_net $mux] getITerms]] - 1 }]
  foreach item $buffers {
    dict incr cells [[[lindex $item 0] getMaster] getName]
    set fanout [expr { max($fanout, [lindex $item 2]) }]
  }
  set levels [tcl::mathfunc::max 0 {*}[lmap item $loads { lindex $item 1 }]]

  # insertion delay from the multiplexer's output to the reset pins, and the checks at those pins
  set mux_pin ""
  foreach iterm [$mux getITerms] {
    if { [$iterm isOutputSignal] } {
      set mux_pin [get_pins [pin_name $iterm]]
    }
  }
  # in shift the multiplexer's output is constant, and no arrival reaches the reset pins
  set pins [lmap item $loads { get_pins [pin_name [lindex $item 0]] }]
  set delays_max {}
  set delays_min {}
  set start [get_property $mux_pin arrival_max_rise]
  set start_min [get_property $mux_pin arrival_min_rise]
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set values [list $late $start $early $start_min]
    if { [llength [lsearch -all -not -regexp $values {^-?[0-9.]+(e-?[0-9]+)?$}]] == 0 && [tcl::mathfunc::max {*}[lmap value $values { expr { abs($value) } }]] < 1e6 } {
      lappend delays_max [expr { $late - $start }]
      lappend delays_min [expr { $early - $start_min }]
    }
  }
  set insert_min [expr { [llength $delays_min] ? [format %.3f [tcl::mathfunc::min {*}$delays_min]] : "none" }]
  set insert_max [expr { [llength $delays_max] ? [format %.3f [tcl::mathfunc::max {*}$delays_max]] : "none" }]
  set recovery none
  foreach path [find_timing_paths -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set recovery [format %.3f [get_property $path slack]]
  }
  set removal none
  foreach path [find_timing_paths -to $pins -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    set removal [format %.3f [get_property $path slack]]
  }
  set cell_list [lmap {master count} [lsort -stride 2 -dictionary $cells] { format "%d %s" $count [string map {sg13g2_ ""} $master] }]
  puts $stream [format "%-5s %6d %6d %7d %8d %9s %9s %9s %9s  %s" $tree [llength $loads] $levels [llength $buffers] \
    $fanout $insert_min $insert_max $recovery $removal [join $cell_list {, }]]
}
close $stream

report_checks -to [get_pins -hierarchical */RESET_B] -path_delay max -format full_clock_expanded -digits 3 > [file rootname $out].paths
report_checks -to [get_pins -hierarchical */RESET_B] -path_delay min -format full_clock_expanded -digits 3 >> [file rootname $out].paths
puts "reset report: [file tail $out] written"
