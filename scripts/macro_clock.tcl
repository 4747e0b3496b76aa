# clock arrival at the macros' clock pins and at the registers' clock pins of a routed layout, in one
# mode at one corner, with the corner's extraction
set spef $::env(TIMING_LAYOUT)/parasitics/$::env(TIMING_CORNER).spef
if { ![file exists $spef] } {
  error "no extraction $spef"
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

# register clock pins that a clock reaches; the spare flip-flops' clocks are tied off
set registers {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if { [string match sg13g2_sdf* [get_property [get_lib_cells -of_objects $cell] name]] } {
    set value [get_property $pin arrival_max_rise]
    if { $value ne "" && [string is double $value] && $value > -1e9 } {
      lappend registers $value
    }
  }
}
if { [llength $registers] == 0 } {
  error "no register clock pin with an arrival"
}
set mean [expr { [tcl::mathop::+ {*}$registers] / [llength $registers] }]

set out [open $::env(TIMING_OUT) w]
puts $out [format "registers: %d clock pins, arrival %.3f to %.3f ns, mean %.3f ns" [llength $registers] \
  [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $mean]
set macros {}
foreach pin [get_pins -hierarchical *u_macro/*_CLK] {
  set value [get_property $pin arrival_max_rise]
  if { $value eq "" || ![string is double $value] } {
    error "no arrival at [get_full_name $pin]"
  }
  lappend macros $value
  puts $out [format "macro %s %.3f ns" [get_full_name $pin] $value]
}
if { [llength $macros] == 0 } {
  error "no macro clock pin"
}
puts $out [format "macros: %d clock pins, arrival %.3f to %.3f ns, %.3f to %.3f ns before the registers' mean" \
  [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros] \
  [expr { $mean - [tcl::mathfunc::max {*}$macros] }] [expr { $mean - [tcl::mathfunc::min {*}$macros] }]]
close $out
