set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set out $::env(TIMING_OUT)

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
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
read_spef $spef

# the pins that the change moved and the nets it touched, from the stage's report
set moved {}
set nets {}
set touched {}
set summary [open $::env(ECO_SUMMARY)]
while { [gets $summary line] >= 0 } {
  if { [lindex $line 0] eq "gate" } {
    lappend nets [lindex $line 1]
  } elseif { [lindex $line 0] eq "touched" } {
    lappend touched [lindex $line 1]
  }
}
close $summary
set gates [open $::env(ECO_GATES)]
while { [gets $gates line] >= 0 } {
  if { [lindex $line 0] eq "move" } {
    lappend moved [lindex $line 1]
  }
}
close $gates
if { [llength $moved] == 0 || [llength $nets] == 0 } {
  error "no moved pin or new net read"
}

# worst setup and hold at the moved pins, or through those that are no timing end
set report [open $out w]
foreach side {max min} {
  set worst ""
  set at ""
  foreach name $moved {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if { $pin eq "" } {
      error "no pin $name in the layout"
    }
    set paths [find_timing_paths -to $pin -path_delay $side]
    if { [llength $paths] == 0 } {
      set paths [find_timing_paths -through $pin -path_delay $side]
    }
    foreach path $paths {
      set slack [get_property $path slack]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
        set at $name
      }
    }
  }
  if { $worst eq "" } {
    error "no $side path to the moved pins"
  }
  set kind [expr { $side eq "max" ? "setup" : "hold" }]
  puts $report [format "%s %s %s worst %.3f ns at %s, %d pins" $mode $corner $kind $worst $at [llength $moved]]
}

# worst setup and hold of the paths through the base nets that the change rewired, which reach
# their other loads too
foreach side {max min} {
  set worst ""
  set at ""
  foreach name $touched {
    if { $name in $nets } {
      continue
    }
    # the stage writes names as the database holds them, with brackets already escaped
    set net [get_nets -quiet $name]
    if { $net eq "" } {
      error "no net $name in the layout"
    }
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
      foreach path [find_timing_paths -through $pin -path_delay $side] {
        set slack [get_property $path slack]
        if { $slack ne "INF" && ($worst eq "" || $slack < $worst) } {
          set worst $slack
          set at "[get_full_name [get_property $path endpoint]] through $name"
        }
      }
    }
  }
  set kind [expr { $side eq "max" ? "setup" : "hold" }]
  if { $worst eq "" } {
    puts $report [format "%s %s %s of the touched base nets: no path" $mode $corner $kind]
  } else {
    puts $report [format "%s %s %s of the touched base nets worst %.3f ns at %s" $mode $corner $kind $worst $at]
  }
}

# slew on the new nets; their limit violations are counted with the whole layout's by make spare-eco
set worst_slew 0
set slew_at ""
foreach name $nets {
  set net [get_nets $name]
  if { $net eq "" } {
    error "no net $name in the layout"
  }
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if { $slew > $worst_slew } {
      set worst_slew $slew
      set slew_at [get_full_name $pin]
    }
  }
}
puts $report [format "%s %s new nets %d, worst slew %.3f ns at %s" $mode $corner [llength $nets] $worst_slew $slew_at]
close $report
