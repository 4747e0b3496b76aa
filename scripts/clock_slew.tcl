set layout $::env(LAYOUT)
set mode $::env(CLOCK_SLEW_MODE)
set corner $::env(CLOCK_SLEW_CORNER)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
file mkdir $out

proc fail {message} {
  puts "CHECK FAIL $message"
  exit 1
}

# the limit is the final constraints' clock-path transition, unless CLOCK_SLEW_LIMIT gives another
if {[info exists ::env(CLOCK_SLEW_LIMIT)] && $::env(CLOCK_SLEW_LIMIT) ne ""} {
  set limit $::env(CLOCK_SLEW_LIMIT)
  set limit_source "CLOCK_SLEW_LIMIT"
} else {
  set limit_sdc $::env(CLOCK_SLEW_SDC)
  if {![file exists $limit_sdc]} { fail "no final constraints $limit_sdc" }
  set stream [open $limit_sdc]
  set limits {}
  foreach line [split [read $stream] \n] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![regexp {\s-clock_path\s} $line]} { continue }
    if {![regexp {^\s*set_max_transition\s+(?:-\S+\s+)*([0-9]*\.?[0-9]+)\s} $line -> value]} {
      fail "unparsed clock-path limit in [file tail $limit_sdc]: $line"
    }
    lappend limits $value
  }
  close $stream
  if {[llength $limits] == 0} { fail "[file tail $limit_sdc] sets no set_max_transition -clock_path" }
  set limit [tcl::mathfunc::min {*}$limits]
  set limit_source [file tail $limit_sdc]
}
if {![string is double -strict $limit] || $limit <= 0} { fail "clock slew limit '$limit' is no positive number" }

# the corner's libraries as the ECO's timing loads them. the SRAMs have no fast view at -40 C
switch $corner {
  slow { set cells slow_1p08V_125C; set macro_view slow_1p08V_125C }
  typical { set cells typ_1p20V_25C; set macro_view typ_1p20V_25C }
  fast { set cells fast_1p32V_m40C; set macro_view fast_1p32V_m55C }
  default { fail "unknown corner $corner" }
}
set spef $layout/parasitics/$corner.spef
set mode_sdc $::env(CLOCK_SLEW_CONSTRAINTS)/$mode.sdc
foreach file [list $layout/6_final.def $spef $mode_sdc] {
  if {![file exists $file]} { fail "no file $file" }
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $sram/lef/$macro.lef }
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach macro $macros { read_liberty $sram/lib/${macro}_$macro_view.lib }

# the DEF, since the netlist leaves out the antenna diodes that the parasitics load. the parasitics
# are read again after the constraints, whose set_load is timed wrongly until then
read_def $layout/6_final.def
read_spef $spef
set ::clock_tree_built 1
read_sdc $mode_sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_spef $spef

# every pin that a clock of the mode reaches through buffers, muxes, gates and delay cells, down to
# the clock pins of the registers, latches and macros
set network {}
foreach port [get_ports *] {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock $pin]} { lappend network $pin }
}
set drivers [dict create]
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} { continue }
  lappend network $pin
  if {[get_property $pin direction] eq "output"} {
    dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
if {[llength $network] == 0} { fail "$mode $corner: no pin on the clock network" }

# each register's clock pin must be on the network, or the network was cut short. free spare
# flip-flops and clock gates have their clock pin tied low, and the floorplan check holds them to that
set register_pins [all_registers -clock_pins]
set unreached {}
set spare_pins 0
foreach pin $register_pins {
  if {[sta::is_clock $pin]} { continue }
  if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
    incr spare_pins
    continue
  }
  lappend unreached [get_full_name $pin]
}
if {[llength $register_pins] == 0} { fail "$mode $corner: no register clock pin" }

# the slew of each pin is its worse edge
set rows {}
set ends 0
foreach pin $network {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} { fail "$mode $corner: no slew at [get_full_name $pin]" }
  if {[sta::Pin_is_top_level_port $pin]} {
    set kind port
  } else {
    set cell [get_cells -of_objects $pin]
    set kind [get_property $cell ref_name]
    if {![dict exists $drivers [get_full_name $cell]]} {
      incr ends
      if {$ends == 1 || $slew > $end_worst} { set end_worst $slew; set end_pin "[get_full_name $pin] ($kind)" }
    }
  }
  lappend rows [list [get_full_name $pin] $kind $slew]
}
if {$ends == 0} { fail "$mode $corner: no register, latch or macro clock pin on the network" }
set rows [lsort -real -decreasing -index 2 $rows]

set report [open $out/slews.tsv w]
puts $report "pin\tcell\tslew_ns"
set over {}
foreach row $rows {
  lassign $row name kind slew
  puts $report [format "%s\t%s\t%.4f" $name $kind $slew]
  if {$slew > $limit} { lappend over $row }
}
close $report

puts "$mode $corner: clocks [join [lsort [lmap clock [all_clocks] { get_name $clock }]] {, }], pins on the network [llength $network], end pins $ends, tree cells [dict size $drivers]"
puts "$mode $corner: register, latch and macro clock pins [llength $register_pins], not on the network [llength $unreached], free spares left out $spare_pins"
foreach name [lrange $unreached 0 9] { puts "not on the network: $name" }
puts [format "%s %s: worst slew at an end pin %.3f ns at %s" $mode $corner $end_worst $end_pin]
foreach row [lrange $over 0 19] {
  lassign $row name kind slew
  puts [format "over: %s (%s) %.3f ns" $name $kind $slew]
}
lassign [lindex $rows 0] worst_pin worst_kind worst
set figure [format "%s %s: worst clock slew %.3f ns at %s (%s), limit %.3f ns (%s), %d of %d pins over" \
  $mode $corner $worst $worst_pin $worst_kind $limit $limit_source [llength $over] [llength $network]]
if {[llength $unreached] > 0 || [llength $over] > 0} { fail $figure }
puts "CHECK PASS $figure"
