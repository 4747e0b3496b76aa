set step $::env(VIEW_STEP)

# die outline from the final DEF's header
proc die_size { def_file } {
  set stream [open $def_file]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units] } {
      continue
    }
    if { [regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2] } {
      close $stream
      return [list [expr { double($x2 - $x1) / $units }] [expr { double($y2 - $y1) / $units }]]
    }
  }
  close $stream
  error "no DIEAREA in $def_file"
}

proc read_text { path } {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

if { $step eq "abstract" } {
  foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
  }
  read_def $::env(VIEW_DEF)
  set block [ord::get_db_block]

  # supply pins on TopMetal1 only, and nothing of the block on TopMetal2
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if { $bterm eq "NULL" } {
      error "no supply pin $net_name"
    }
    set layers [lsort -unique [lmap box [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]] { [$box getTechLayer] getName }]]
    if { $layers ne "TopMetal1" } {
      error "supply pin $net_name is on $layers, not TopMetal1 alone"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" } {
          error "net [$net getName] has a special wire on TopMetal2"
        }
      }
    }
  }

  write_abstract_lef $::env(VIEW_OUT)

  # the written view: outline, supply pins on TopMetal1, no TopMetal2
  set text [read_text $::env(VIEW_OUT)]
  lassign [die_size $::env(VIEW_DEF)] width height
  if { ![regexp {SIZE ([0-9.]+) BY ([0-9.]+)} $text -> lef_width lef_height]
       || abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001 } {
    error "abstract size differs from the die ($width x $height)"
  }
  foreach net_name {VDD VSS} {
    if { ![regexp "PIN $net_name\\s.*?LAYER TopMetal1\\s.*?END $net_name" $text] } {
      error "abstract has no TopMetal1 shape in pin $net_name"
    }
  }
  if { [regexp {LAYER TopMetal2\s} $text] } {
    error "abstract has shapes on TopMetal2"
  }
  puts "abstract: [file tail $::env(VIEW_OUT)] $lef_width x $lef_height um"
}

if { $step eq "timing" } {
  foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
  read_def $::env(VIEW_DEF)

  # the corner's own extraction, read again after the constraints as the sign-off does, since the
  # constraints' port delays count from the tree's mean arrival and their set_load is timed wrongly until then
  set spef $::env(VIEW_SPEF)
  if { ![file exists $spef] } {
    error "no extraction $spef"
  }
  read_spef $spef

  # the routed tree's latency goes into every arc
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  foreach clock [all_clocks] {
    if { ![$clock is_virtual] } {
      set_propagated_clock $clock
    }
  }
  read_spef $spef

  write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name aisne_dmc $::env(VIEW_OUT)
  puts "timing model: [file tail $::env(VIEW_OUT)] from [file tail $spef]"
}

# each view read into a fresh session, against the final DEF's outline and ports
if { $step eq "readback" } {
  read_lef [lindex $::env(VIEW_LEFS) 0]
  read_lef $::env(VIEW_LEF)
  set master [[ord::get_db] findMaster aisne_dmc]
  if { $master eq "NULL" } {
    error "[file tail $::env(VIEW_LEF)] has no macro aisne_dmc"
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  lassign [die_size $::env(VIEW_DEF)] die_width die_height
  if { abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001 } {
    error "LEF size $width x $height differs from the die $die_width x $die_height"
  }
  set signal_pins [lmap mterm [$master getMTerms] { expr { [$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName] } }]
  set supply_pins [lmap mterm [$master getMTerms] { expr { [$mterm getSigType] in {POWER GROUND} ? [$mterm getName] : [continue] } }]
  puts "lef: [file tail $::env(VIEW_LEF)] SIZE $width BY $height, [llength $signal_pins] signal pins, supply pins $supply_pins"

  # keep-out: the square at the southeast corner, free of obstructions and pins
  set side [ord::microns_to_dbu $::env(VIEW_KEEPOUT)]
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  foreach box $shapes {
    if { [$box xMax] > [$master getWidth] - $side && [$box yMin] < $side } {
      error "LEF shape at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]]) lies in the keep-out"
    }
  }
  puts "lef: [llength $shapes] shapes, none in the [ord::dbu_to_microns $side] um keep-out"

  # one mode's models, slow to fast, so the clock-to-output of the mode's probe at the smallest load must fall.
  # a session holds one mode, since models of two modes for one cell clash in the timing tool
  set probes {
    func {dfi_cas_n_p0 clk}
    shift {scan_out[0] scan_clk0}
    capture {scan_out[0] scan_clk0}
  }
  if { [llength $::env(VIEW_LIBS)] < 2 } {
    error "fewer than two models to compare: $::env(VIEW_LIBS)"
  }
  set session_mode ""
  set previous_voltage 0
  set previous_delay ""
  foreach lib $::env(VIEW_LIBS) {
    set name [file tail $lib]
    set library [file rootname $name]
    if { ![regexp {^aisne_dmc_([a-z]+)_[a-z]+_(\d+)p(\d+)V_m?\d+C$} $library -> mode volts hundredths] } {
      error "$name is not named aisne_dmc_<mode>_<corner>.lib"
    }
    if { ![dict exists $probes $mode] } {
      error "$name is of a mode without a probe, $mode"
    }
    if { $session_mode ne "" && $mode ne $session_mode } {
      error "$name is of mode $mode, the models before it of $session_mode"
    }
    set session_mode $mode
    set voltage "$volts.$hundredths"
    if { $voltage <= $previous_voltage } {
      error "$name comes after a corner of $previous_voltage V, not slow to fast"
    }
    set previous_voltage $voltage

    read_liberty $lib
    set cell [get_lib_cells -quiet $library/aisne_dmc]
    if { [llength $cell] != 1 } {
      error "$name has no cell aisne_dmc in a library $library"
    }

    # signal pins both ways against the LEF
    set lib_pins {}
    foreach port [get_lib_pins -of_objects $cell] {
      if { ![$port is_bus] && ![$port is_pwr_gnd] } {
        lappend lib_pins [get_name $port]
      }
    }
    set missing [lmap pin $signal_pins { expr { $pin in $lib_pins ? [continue] : $pin } }]
    if { [llength $missing] } {
      error "$name lacks [llength $missing] of the LEF's pins, such as [lindex $missing 0]"
    }
    set extra [lmap pin $lib_pins { expr { $pin in $signal_pins ? [continue] : $pin } }]
    if { [llength $extra] } {
      error "$name has [llength $extra] signal pins that the LEF lacks, such as [lindex $extra 0]"
    }

    # supply pins as the timing tool reads them, with the LEF's type and the corner's voltage
    set text [read_text $lib]
    foreach pin $supply_pins {
      set port [[lindex $cell 0] find_liberty_port $pin]
      if { $port eq "NULL" || ![$port is_pwr_gnd] } {
        error "$name has no supply pin $pin"
      }
      set type primary_[string tolower [[$master findMTerm $pin] getSigType]]
      if { ![regexp [format {pg_pin\("%s"\) \{\s+voltage_name : %s;\s+pg_type : %s;} $pin $pin $type] $text] } {
        error "$name does not give $pin the voltage name $pin and the type $type"
      }
    }
    if { [string first "voltage_map(VDD, $voltage);" $text] < 0 || [string first "voltage_map(VSS, 0.00);" $text] < 0 } {
      error "$name has no voltage map of VDD at $voltage V and VSS at 0 V"
    }

    lassign [dict get $probes $mode] probe clock
    set start [string first "pin(\"$probe\")" $text]
    set end [string first "pin(" $text [expr { $start + 4 }]]
    if { $end < 0 } {
      set end end
    }
    set arc [format {timing\(\) \{\s+related_pin : "%s";\s+timing_type : rising_edge;\s+cell_rise\(\w+\) \{\s+index_1\([^)]*\);\s+values\("([0-9.]+)} $clock]
    if { $start < 0 || ![regexp $arc [string range $text $start $end] -> delay] } {
      error "$name has no clock-to-output arc from $clock to $probe"
    }
    if { $previous_delay ne "" && $delay >= $previous_delay } {
      error "$name gives $probe $delay ns, not less than the corner before ($previous_delay ns)"
    }
    set previous_delay $delay
    puts "liberty: $name, all [llength $signal_pins] signal pins, $supply_pins at $voltage V, $clock to $probe $delay ns"
  }
}

# one mode's constraints as the timing tool resolves them on the final layout, in the session that
# times the mode at one corner: the calls of the sign-off's SDC procedures become the reference pins it picked there
if { $step in {constraints constraints_readback} } {
  foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
  read_def $::env(VIEW_DEF)
  set spef $::env(VIEW_SPEF)
  if { ![file exists $spef] } {
    error "no extraction $spef"
  }
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  foreach clock [all_clocks] {
    if { ![$clock is_virtual] } {
      set_propagated_clock $clock
    }
  }
  read_spef $spef
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set label "[file tail $::env(VIEW_SDC)] at $::env(VIEW_CORNER)"
}

if { $step eq "constraints" } {
  set written $::env(VIEW_OUT).written
  write_sdc -no_timestamp $written
  set stream [open $::env(VIEW_OUT) w]
  puts $stream "# constraints/[file tail $::env(VIEW_SDC)] as resolved on the final layout at the $::env(VIEW_CORNER) corner by flow/write_views.tcl"
  puts $stream [read_text $written]
  close $stream
  file delete $written
  set stream [open $::env(VIEW_SLACK) w]
  puts $stream "$setup $hold"
  close $stream
  puts "constraints: [file tail $::env(VIEW_OUT)] from $label, setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"
}

# the written constraints alone in a fresh session: no source, no sign-off procedure, the same worst slack
if { $step eq "constraints_readback" } {
  set text [read_text $::env(VIEW_SDC)]
  if { [regexp -line {^\s*source\s} $text] || [string first at_mean_arrival $text] >= 0 } {
    error "$label still sources a file or calls a sign-off SDC procedure"
  }
  if { [info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne "" } {
    error "$label defined the sign-off's SDC procedures"
  }
  lassign [read_text $::env(VIEW_SLACK)] own_setup own_hold
  foreach check {setup hold} {
    set own [set own_$check]
    set read [set $check]
    puts "constraints: $label, $check [format %.3f $read] ns, the mode's own [format %.3f $own] ns"
    if { abs($read - $own) > 0.0005 } {
      error "$label gives $check [format %.4f $read] ns, the mode's own constraints [format %.4f $own] ns"
    }
  }
}
