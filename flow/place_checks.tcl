# checks after global placement: constraints, macros and supplies
set block [ord::get_db_block]
set failures {}

# every endpoint constrained; check_setup answers only in its text
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set setup_report [sta::redirect_string_end]
puts [join [lrange [split $setup_report "\n"] 0 20] "\n"]
# the spare flip-flops' clock pins are tied low, so they are the unclocked pins that pass
set warning ""
set spare_clocks 0
foreach line [concat [split $setup_report "\n"] {{Warning: There is 0 more}}] {
  if { [regexp {^Warning: There (?:are|is) (\d+)} $line -> count] } {
    if { $warning ne "" && [lindex $warning 1] > 0 } {
      lappend failures [lindex $warning 0]
    }
    set warning [list [string range $line 9 end] $count]
  } elseif { [string match "*unclocked*" [lindex $warning 0]] && [regexp {^\s+spare_[^/ ]+/CLK$} $line] } {
    lset warning 1 [expr { [lindex $warning 1] - 1 }]
    incr spare_clocks
  }
}
if { $spare_clocks } {
  puts "$spare_clocks unclocked pins are spare flip-flop clocks, tied low"
}

# macros inside the core, on the manufacturing grid, apart from each other and from the keep-out
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set die [$block getDieArea]
set keepout_side [ord::microns_to_dbu $::env(KEEPOUT_SIDE)]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend macros $inst
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set inst [lindex $macros $i]
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni { FIRM LOCKED } } {
    lappend failures "$name is not fixed"
  }
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if { $value % $grid } {
      lappend failures "$name is off the manufacturing grid"
      break
    }
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "$name leaves the core"
  }
  if { [$box xMax] > [$die xMax] - $keepout_side && [$box yMin] < [$die yMin] + $keepout_side } {
    lappend failures "$name enters the keep-out"
  }
  foreach other [lrange $macros [expr { $i + 1 }] end] {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# every supply pin on its net, and each net's grid whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in { POWER GROUND } && [$iterm getNet] eq "NULL" } {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
foreach net_name { VDD VSS } {
  if { [catch { check_power_grid -net $net_name -floorplanning } message] } {
    lappend failures "$net_name grid: $message"
  }
}

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v

foreach failure $failures {
  puts "CHECK FAIL $failure"
}
if { [llength $failures] } {
  utl::error FLW 921 "[llength $failures] placement checks failed"
}
puts "CHECK PASS constraints, macros and supplies after global placement"
