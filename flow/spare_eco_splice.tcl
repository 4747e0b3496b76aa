set release $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
source [file join [file dirname [info script]] spare_eco_procs.tcl]

read_db $release/spare_eco_1_edit.odb
set block [ord::get_db_block]
source $release/spare_eco_1_edit.tcl
set routed_wiring [dict create]
source $release/spare_eco_2_wiring.tcl
set cells [cell_list $block]
set edited [wiring $block]

# the diodes that the held route connected, and the touched nets' new wiring
foreach diode $diodes {
  lassign $diode name spare
  set net [$block findNet $name]
  set inst [$block findInst $spare]
  set lifted [lift_dont_touch [list $inst $net]]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} } {
      $iterm connect $net
    }
  }
  foreach object $lifted {
    $object setDoNotTouch 1
  }
}
dict for {name steps} $routed_wiring {
  set net [$block findNet $name]
  if { $name in $extended } {
    odb::dbWire_destroy [$net getWire]
  } elseif { [$net getWire] ne "NULL" } {
    utl::error FLW 987 "touched net $name has wiring in the edited layout"
  }
  if { [llength $steps] > 0 } {
    build_wire $block $net $steps
  }
}

# no cell added, removed, moved or resized, and no other net's wiring changed
if { [cell_list $block] ne $cells } {
  utl::error FLW 982 "the cells or their places changed"
}
set after [wiring $block]
set is_touched [dict create]
foreach name $touched {
  dict set is_touched $name 1
}
set untouched [lmap name [rewired $edited $after] { expr { [dict exists $is_touched $name] ? [continue] : $name } }]
if { [llength $untouched] > 0 } {
  utl::error FLW 988 "the wiring of [llength $untouched] nets that the change does not touch changed: [lrange $untouched 0 9]"
}

# the whole layout against the rules, with the new wiring among the held
detailed_route -check_only -output_drc $reports/spare_eco_check_drc.rpt -verbose 1
if { [file size $reports/spare_eco_check_drc.rpt] > 0 } {
  utl::error FLW 978 "the layout breaks routing rules, see $reports/spare_eco_check_drc.rpt"
}
if { [check_antennas -report_file $reports/spare_eco_antennas.rpt] > 0 } {
  utl::error FLW 981 "antenna violations, see $reports/spare_eco_antennas.rpt"
}

# figures against the layout that the change was made on
set changed {}
foreach name $touched {
  set shapes [expr { [dict exists $after $name] ? [dict get $after $name] : "" }]
  set before [expr { [dict exists $base_wiring $name] ? [dict get $base_wiring $name] : "" }]
  if { $shapes ne $before } {
    lappend changed $name
  }
}
set wire_added [expr { [wire_length $block] - $wire_before }]
write_summary $block $reports/spare_eco.txt $picks $diodes $ties $touched $changed $wire_added $extended $cut
utl::info FLW 983 "[llength $touched] nets touched, [llength $changed] nets with new wiring, none other,\
  [llength $extended] of them extended by a branch, [llength $cut] cut back to a stub, [ord::dbu_to_microns $wire_added] um of wire added"

write_db $release/6_1_fill.odb
file copy -force $::env(SPARE_ECO_BASE)/6_final.sdc $release/6_1_fill.sdc
