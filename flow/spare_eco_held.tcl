set release $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
source [file join [file dirname [info script]] spare_eco_procs.tcl]

# a scratch design, read from the edited layout's DEF, since held wiring made special in the
# database itself stops the router
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $release/spare_eco_1_edit.def
set block [ord::get_db_block]
source $release/spare_eco_1_edit.tcl

# a net cut back to a stub is not routed here: its wiring is held with the untouched nets'
set touched [lmap name $touched { expr { $name in $cut ? [continue] : $name } }]
set routed [dict create]
foreach name $touched {
  dict set routed $name 1
}

# every net that the change does not touch, or has cut back to a stub, is held: its wires and vias
# become special wires, which the router neither routes nor moves, and routes around
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $routed [$net getName]] } {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      lassign [$shape getViaXY] x y
      set via [expr { [$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia] }]
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  incr held
}
utl::info FLW 990 "$held nets held, [llength $touched] nets to route on $::env(SPARE_ECO_LAYERS)"

# the touched nets, on the layers of SPARE_ECO_LAYERS alone. a base net that only gains pins keeps its
# wiring and gets a branch, which the router adds to the wires that it loads
set kept [dict create]
foreach name $extended {
  dict set kept $name [wire_shapes [[$block findNet $name] getWire]]
}
lassign [split $::env(SPARE_ECO_LAYERS) -] bottom top
set_routing_layers -signal $::env(SPARE_ECO_LAYERS)
global_route
detailed_route {*}$::env(SPARE_ECO_ROUTE_OPTIONS) -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $reports/spare_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
if { [file size $reports/spare_eco_route_drc.rpt] > 0 } {
  utl::error FLW 978 "routing violations remain on $::env(SPARE_ECO_LAYERS), see $reports/spare_eco_route_drc.rpt"
}

# a net that still breaks the antenna rule takes the free spare diode nearest its gates and is
# routed again
set diodes_used {}
if { [check_antennas -report_file $reports/spare_eco_antennas.rpt] > 0 } {
  set diodes {}
  foreach inst [$block getInsts] {
    if { [string match spare_*_diode_* [$inst getName]] && [is_free $inst] } {
      lappend diodes $inst
    }
  }
  set rerouted {}
  global_route -start_incremental
  foreach name $touched {
    set net [$block findNet $name]
    if { [$net getWire] eq "NULL" || [check_antennas -net $name -report_file $reports/spare_eco_net.rpt] == 0 } {
      continue
    }
    lassign [nearest_diode $block $diodes $reports/spare_eco_net.rpt] best nearest
    if { $best eq "" } {
      utl::error FLW 979 "net $name breaks the antenna rule and no spare diode is free"
    }
    set diodes [lsearch -all -inline -not -exact $diodes $best]
    set lifted [lift_dont_touch [list $best $net]]
    foreach iterm [$best getITerms] {
      if { [$iterm getSigType] ni {POWER GROUND} } {
        $iterm connect $net
      }
    }
    foreach object $lifted {
      $object setDoNotTouch 1
    }
    lappend rerouted $net
    lappend diodes_used [list $name [$best getName] [[$best getMaster] getName] $nearest]
    utl::info FLW 980 "net $name: diode [$best getName], [ord::dbu_to_microns $nearest] um from its gates"
  }
  foreach net $rerouted {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route {*}$::env(SPARE_ECO_ROUTE_OPTIONS) -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $reports/spare_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  if { [file size $reports/spare_eco_route_drc.rpt] > 0 } {
    utl::error FLW 978 "routing violations remain, see $reports/spare_eco_route_drc.rpt"
  }
  if { [check_antennas -report_file $reports/spare_eco_antennas.rpt] > 0 } {
    utl::error FLW 981 "antenna violations remain with spare diodes, see $reports/spare_eco_antennas.rpt"
  }
}

# the kept wiring still in place, and every touched net on the revision's layers
dict for {name shapes} $kept {
  set lost [lost_shapes $shapes [wire_shapes [[$block findNet $name] getWire]]]
  if { [llength $lost] > 0 } {
    utl::error FLW 991 "net $name gains pins and keeps its wiring, but the router moved [llength $lost] of its\
      [llength $shapes] shapes, such as [lindex $lost 0]"
  }
}
set layers [revision_layers [[$block getDb] getTech] $::env(SPARE_ECO_LAYERS)]
set outside [lmap key [dict keys [layer_use $block $touched]] { expr { [lindex $key 0] in $layers ? [continue] : [lindex $key 0] } }]
if { [llength $outside] > 0 } {
  utl::error FLW 992 "the touched nets' wiring uses [lsort -unique $outside], outside $layers"
}

# the touched nets' wiring and the diodes, for the edited database
set wiring_file [open $release/spare_eco_2_wiring.tcl w]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  puts $wiring_file [list dict set routed_wiring $name [expr { $wire eq "NULL" ? {} : [wire_steps $wire] }]]
}
puts $wiring_file [list set diodes $diodes_used]
close $wiring_file
