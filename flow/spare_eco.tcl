set release $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set base $::env(SPARE_ECO_BASE)

read_db $base/6_final.odb
set block [ord::get_db_block]
set reach [ord::microns_to_dbu $::env(SPARE_ECO_DISTANCE)]

source [file join [file dirname [info script]] spare_eco_procs.tcl]

# the description, with every base net resolved before any edit
set file [open $::env(SPARE_ECO_GATES)]
set lines [split [read $file] \n]
close $file
set nets [dict create]
set named [dict create]
set gates [dict create]
set moves {}
set retied {}
set line_number 0
foreach line $lines {
  incr line_number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  if { [llength $words] == 0 } {
    continue
  }
  set rest [lassign $words kind name]
  if { $kind ni {move tie} && ([dict exists $nets $name] || [dict exists $gates $name]) } {
    utl::error FLW 972 "line $line_number: $name is named twice"
  }
  if { $kind eq "net" && [llength $rest] == 1 } {
    set net [[base_pin $block [lindex $rest 0]] getNet]
    if { $net eq "NULL" } {
      utl::error FLW 972 "line $line_number: no net on [lindex $rest 0] in the base"
    }
    dict set nets $name $net
    dict set named $name [point [base_pin $block [lindex $rest 0]]]
  } elseif { $kind eq "gate" && [llength $rest] >= 2 } {
    set inputs [dict create]
    foreach connection [lrange $rest 1 end] {
      if { ![regexp {^([^=]+)=(\S+)$} $connection -> pin source] } {
        utl::error FLW 972 "line $line_number: $connection is not PIN=NET"
      }
      dict set inputs $pin $source
    }
    dict set gates $name [dict create master [lindex $rest 0] inputs $inputs line $line_number]
  } elseif { $kind eq "move" && [llength $rest] == 1 } {
    lappend moves [list [base_pin $block $name] [lindex $rest 0] $line_number]
  } elseif { $kind eq "tie" && [lindex $rest 0] in {low high} && [llength $rest] == 1 } {
    set iterm [base_pin $block $name]
    if { ![$iterm isInputSignal] } {
      utl::error FLW 972 "line $line_number: $name is not an input"
    }
    lappend retied [list $iterm [lindex $rest 0] $line_number]
  } else {
    utl::error FLW 972 "line $line_number: not a net, gate, move or tie line"
  }
}
dict for {name gate} $gates {
  dict for {pin source} [dict get $gate inputs] {
    if { ![dict exists $nets $source] && ![dict exists $gates $source] } {
      utl::error FLW 972 "line [dict get $gate line]: gate $name, $pin: no net or gate $source"
    }
  }
}
foreach move $moves {
  if { ![dict exists $gates [lindex $move 1]] } {
    utl::error FLW 972 "line [lindex $move 2]: no gate [lindex $move 1]"
  }
}

# the base as it is: cells and places, and the wiring of every net
set cells [cell_list $block]
set wiring [wiring $block]
set wire_before [wire_length $block]

# free spares by type
set spares [dict create]
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && [is_free $inst] } {
    set box [$inst getBBox]
    dict lappend spares [[$inst getMaster] getName] \
      [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
}

# the pins a gate connects to: the base pin that names each input net, the output of each gate that
# drives one, the pins moved onto its output and the inputs of the gates on it. a gate's place is first
# guessed from the base pins alone, or from its neighbours' guesses
set pins [dict create]
set neighbours [dict create]
dict for {name gate} $gates {
  dict set pins $name {}
  dict set neighbours $name {}
}
dict for {name gate} $gates {
  dict for {pin source} [dict get $gate inputs] {
    if { [dict exists $nets $source] } {
      dict lappend pins $name [dict get $named $source]
    } else {
      dict lappend neighbours $name $source
      dict lappend neighbours $source $name
    }
  }
}
foreach move $moves {
  dict lappend pins [lindex $move 1] [point [lindex $move 0]]
}
set guess [dict create]
dict for {name points} $pins {
  if { [llength $points] > 0 } {
    dict set guess $name [centre $points]
  }
}
for {set round 0} {$round < [dict size $gates]} {incr round} {
  dict for {name others} $neighbours {
    set points {}
    foreach other $others {
      if { [dict exists $guess $other] } {
        lappend points [dict get $guess $other]
      }
    }
    if { [llength [dict get $pins $name]] == 0 && [llength $points] > 0 } {
      dict set guess $name [centre $points]
    }
  }
}
dict for {name gate} $gates {
  if { ![dict exists $guess $name] } {
    utl::error FLW 972 "line [dict get $gate line]: gate $name reaches no base pin"
  }
}

# then, in the order of the description, the nearest free spare of its type to the centre of the
# pins it connects to, with the places of the gates picked before it
set picked [dict create]
dict for {name gate} $gates {
  set master [dict get $gate master]
  set points [dict get $pins $name]
  foreach other [dict get $neighbours $name] {
    lappend points [expr { [dict exists $picked $other] ? [lrange [dict get $picked $other] 1 2] : [dict get $guess $other] }]
  }
  set target [centre $points]
  set best {}
  set nearest Inf
  foreach spare [expr { [dict exists $spares $master] ? [dict get $spares $master] : {} }] {
    set span [distance $target [lrange $spare 1 2]]
    if { $span < $nearest } {
      set best $spare
      set nearest $span
    }
  }
  if { $best eq "" || $nearest > $reach } {
    set seen [expr { $best eq "" ? "none is free" : "the nearest free one is [ord::dbu_to_microns $nearest] um away" }]
    utl::error FLW 973 "gate $name: no free $master within $::env(SPARE_ECO_DISTANCE) um of\
      ([ord::dbu_to_microns [lindex $target 0]], [ord::dbu_to_microns [lindex $target 1]]), $seen"
  }
  dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $best]
  dict set picked $name [list [lindex $best 0] {*}[lrange $best 1 2] $nearest]
  utl::info FLW 974 "gate $name: [[lindex $best 0] getName] ($master), [ord::dbu_to_microns $nearest] um"
}

# a re-tied input takes the nearest tie cell of its level in the base's logic that drives fewer than
# 8 pins, within the 40 um of the tie rule. the spares' own ties are left to their clusters
set tie_reach [ord::microns_to_dbu 40]
set tie_cells [dict create tielo {} tiehi {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master in {sg13g2_tielo sg13g2_tiehi} && ![string match spare_* [$inst getName]] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        dict lappend tie_cells [string range $master 7 end] [list $inst [$iterm getNet]]
      }
    }
  }
}
set loads [dict create]
set tied {}
foreach retie $retied {
  lassign $retie iterm level line_number
  set kind [expr { $level eq "low" ? "tielo" : "tiehi" }]
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set net [$iterm getNet]
  if { $net ne "NULL" && [lsearch -exact -index 1 [dict get $tie_cells $kind] $net] >= 0 } {
    utl::error FLW 984 "line $line_number: $pin is already tied $level"
  }
  set target [point $iterm]
  set best {}
  set nearest Inf
  foreach tie [dict get $tie_cells $kind] {
    lassign $tie inst tie_net
    if { ![dict exists $loads $tie_net] } {
      dict set loads $tie_net [expr { [llength [$tie_net getITerms]] - 1 }]
    }
    set span [distance $target [box_centre $inst]]
    if { [dict get $loads $tie_net] < 8 && $span < $nearest } {
      set best $tie
      set nearest $span
    }
  }
  if { $best eq "" || $nearest > $tie_reach } {
    set seen [expr { $best eq "" ? "none has a free pin" : "the nearest with a free pin is [ord::dbu_to_microns $nearest] um away" }]
    utl::error FLW 984 "line $line_number: no sg13g2_$kind with a free pin within 40 um of $pin, $seen"
  }
  dict incr loads [lindex $best 1]
  lappend tied [list $iterm {*}$best $nearest]
  utl::info FLW 985 "tie $pin: [[lindex $best 0] getName], [ord::dbu_to_microns $nearest] um"
}

# edits: spares off their ties, new nets, sinks moved, inputs tied anew. a net that loses a pin is
# routed anew. with held wiring, a base net that only gains pins and whose wiring lies on the
# revision's layers keeps its wires and gets a branch, and a net that only loses pins and has wiring
# above those layers keeps that wiring as a stub and is cut on the revision's layers
set touched {}
set losing [dict create]
set gaining {}
set involved [dict values $nets]
dict for {name choice} $picked {
  set spare [lindex $choice 0]
  lappend involved $spare
  foreach iterm [$spare getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      lappend involved [$iterm getNet]
    }
  }
}
foreach move $moves {
  lappend involved [[lindex $move 0] getInst] [[lindex $move 0] getNet]
}
foreach tie $tied {
  lassign $tie iterm inst net
  lappend involved [$iterm getInst] $net
  if { [$iterm getNet] ne "NULL" } {
    lappend involved [$iterm getNet]
  }
}
set held [lift_dont_touch $involved]
global_route -start_incremental
dict for {name choice} $picked {
  set spare [lindex $choice 0]
  if { [$block findNet $name] ne "NULL" } {
    utl::error FLW 975 "the base already has a net $name"
  }
  set outputs [lmap iterm [$spare getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }]
  if { [llength $outputs] != 1 } {
    utl::error FLW 976 "gate $name: [[$spare getMaster] getName] has [llength $outputs] outputs, and a gate takes a cell of one"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  foreach iterm [$spare getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      if { [$iterm getNet] ne "NULL" } {
        lappend touched [$iterm getNet]
        dict lappend losing [$iterm getNet] $iterm
        $iterm disconnect
      }
    } else {
      $iterm connect $net
      lappend touched $net
    }
  }
}
dict for {name choice} $picked {
  set spare [lindex $choice 0]
  set inputs [dict get $gates $name inputs]
  foreach iterm [$spare getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { [$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND} && ![dict exists $inputs $pin] } {
      utl::error FLW 976 "gate $name: input $pin of [[$spare getMaster] getName] is not connected"
    }
  }
  dict for {pin source} $inputs {
    set iterm [$spare findITerm $pin]
    if { $iterm eq "NULL" || ![$iterm isInputSignal] } {
      utl::error FLW 976 "gate $name: [[$spare getMaster] getName] has no input $pin"
    }
    set net [expr { [dict exists $nets $source] ? [dict get $nets $source] : [$block findNet $source] }]
    $iterm connect $net
    lappend touched $net
    lappend gaining $net
  }
}
foreach move $moves {
  lassign $move iterm name
  lappend touched [$iterm getNet]
  dict lappend losing [$iterm getNet] $iterm
  $iterm disconnect
  $iterm connect [$block findNet $name]
}
foreach tie $tied {
  lassign $tie iterm inst net
  if { [$iterm getNet] ne "NULL" } {
    lappend touched [$iterm getNet]
    dict lappend losing [$iterm getNet] $iterm
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched $net
  lappend gaining $net
}
foreach object $held {
  $object setDoNotTouch 1
}
set touched [lsort -unique $touched]
set extended {}
set cut {}
set held_wiring [expr { $::env(SPARE_ECO_WIRING) eq "held" }]
if { $held_wiring } {
  set layers [revision_layers [[$block getDb] getTech] $::env(SPARE_ECO_LAYERS)]
}
foreach net $touched {
  if { [$net getWire] eq "NULL" } {
    continue
  }
  set outside {}
  if { $held_wiring } {
    set outside [lsort -unique [lmap key [dict keys [layer_use $block [list [$net getName]]]] {
      expr { [lindex $key 0] in $layers ? [continue] : [lindex $key 0] } }]]
  }
  if { $held_wiring && ![dict exists $losing $net] && [llength $outside] == 0 } {
    lappend extended [$net getName]
    continue
  }
  if { $held_wiring && [dict exists $losing $net] && $net ni $gaining && [llength $outside] > 0 } {
    set result [cut_branches $block $net [dict get $losing $net] $layers]
    if { [llength $result] > 0 } {
      lassign $result paths count
      set before [wire_shapes [$net getWire]]
      odb::dbWire_destroy [$net getWire]
      build_wire $block $net [concat {*}$paths]
      set after [wire_shapes [$net getWire]]
      foreach shape [concat [lmap shape $before { expr { $shape in $after ? [continue] : $shape } }] \
        [lmap shape $after { expr { $shape in $before ? [continue] : $shape } }]] {
        if { $shape ni $before || [llength [lmap layer [shape_layers $block [lindex $shape 0]] { expr { $layer in $layers ? [continue] : $layer } }]] > 0 } {
          utl::error FLW 995 "net [$net getName]: the cut changed its [lindex $shape 0] shape at [lrange $shape 1 4],\
            and a cut may only take away shapes on $::env(SPARE_ECO_LAYERS) and below"
        }
      }
      lappend cut [$net getName]
      utl::info FLW 993 "net [$net getName] loses [llength [dict get $losing $net]] pins and keeps its wiring on\
        [join $outside {, }] as a stub: $count of [expr { [llength $paths] + $count }] paths cut on $::env(SPARE_ECO_LAYERS) and below"
      continue
    }
    utl::warn FLW 994 "net [$net getName]: cut at the pins it loses, its wiring would not join its other pins or would still\
      reach a lost one, so it is routed anew"
  }
  odb::dbWire_destroy [$net getWire]
}
utl::info FLW 977 "[dict size $picked] spares connected, [llength $moves] pins moved, [llength $tied] pins tied,\
  [llength $touched] nets touched"
write_db $release/spare_eco_1_edit.odb
set picks {}
dict for {name choice} $picked {
  lassign $choice spare x y span
  lappend picks [list $name [$spare getName] [[$spare getMaster] getName] $x $y $span]
}
set ties {}
foreach tie $tied {
  lassign $tie iterm inst net span
  lappend ties [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$inst getName] [[$inst getMaster] getName] $span]
}

# with SPARE_ECO_WIRING held, the touched nets are routed in a session of their own in which every
# other net is held (flow/spare_eco_held.tcl), and flow/spare_eco_splice.tcl puts their wiring into
# this database. the edits and their figures are handed over in a file
if { $::env(SPARE_ECO_WIRING) eq "held" } {
  write_def $release/spare_eco_1_edit.def
  set state [open $release/spare_eco_1_edit.tcl w]
  set names [lmap net $touched { $net getName }]
  puts $state [list set touched $names]
  puts $state [list set extended $extended]
  puts $state [list set cut $cut]
  puts $state [list set base_wiring [dict filter $wiring script {name shapes} { expr { $name in $names } }]]
  puts $state [list set picks $picks]
  puts $state [list set ties $ties]
  puts $state [list set wire_before $wire_before]
  close $state
  exit
} elseif { $::env(SPARE_ECO_WIRING) ne "router" } {
  utl::error FLW 986 "SPARE_ECO_WIRING is $::env(SPARE_ECO_WIRING), not router or held"
}

# the touched nets routed again, incrementally. SPARE_ECO_ROUTE_OPTIONS holds the router's own options,
# which keep its antenna cures to metal, because its other cures add cells
set_routing_layers -signal Metal2-Metal5
global_route -end_incremental
detailed_route {*}$::env(SPARE_ECO_ROUTE_OPTIONS) -output_drc $reports/spare_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
if { [file size $reports/spare_eco_route_drc.rpt] > 0 } {
  utl::error FLW 978 "routing violations remain, see $reports/spare_eco_route_drc.rpt"
}
write_db $release/spare_eco_2_route.odb

# a net that breaks the antenna rule gets a free spare diode of the cluster nearest its gate, and is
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
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] eq "NULL" || [check_antennas -net [$net getName] -report_file $reports/spare_eco_net.rpt] == 0 } {
      continue
    }
    lassign [nearest_diode $block $diodes $reports/spare_eco_net.rpt] best nearest
    if { $best eq "" } {
      utl::error FLW 979 "net [$net getName] breaks the antenna rule and no spare diode is free"
    }
    set diodes [lsearch -all -inline -not -exact $diodes $best]
    set held [lift_dont_touch [concat $best $net [lmap iterm [$best getITerms] { expr { [$iterm getNet] eq "NULL" ? [continue] : [$iterm getNet] } }]]]
    foreach iterm [$best getITerms] {
      if { [$iterm getSigType] ni {POWER GROUND} } {
        if { [$iterm getNet] ne "NULL" } {
          lappend rerouted [$iterm getNet]
          $iterm disconnect
        }
        $iterm connect $net
      }
    }
    foreach object $held {
      $object setDoNotTouch 1
    }
    lappend rerouted $net
    lappend diodes_used [list [$net getName] $best $nearest]
    utl::info FLW 980 "net [$net getName]: diode [$best getName], [ord::dbu_to_microns $nearest] um from its gates"
  }
  foreach net [lsort -unique $rerouted] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $net
  }
  set touched [lsort -unique $touched]
  global_route -end_incremental
  detailed_route {*}$::env(SPARE_ECO_ROUTE_OPTIONS) -output_drc $reports/spare_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  if { [file size $reports/spare_eco_route_drc.rpt] > 0 } {
    utl::error FLW 978 "routing violations remain, see $reports/spare_eco_route_drc.rpt"
  }
  if { [check_antennas -report_file $reports/spare_eco_antennas.rpt] > 0 } {
    utl::error FLW 981 "antenna violations remain with spare diodes, see $reports/spare_eco_antennas.rpt"
  }
}

# no cell added, removed, moved or resized
if { [cell_list $block] ne $cells } {
  utl::error FLW 982 "the cells or their places changed"
}

# figures: spares by type, nets touched and nets whose wiring changed, wire added
set changed [rewired $wiring [wiring $block]]
set wire_added [expr { [wire_length $block] - $wire_before }]
set diodes {}
foreach diode $diodes_used {
  lassign $diode name spare span
  lappend diodes [list $name [$spare getName] [[$spare getMaster] getName] $span]
}
set touched [lmap net $touched { $net getName }]
write_summary $block $reports/spare_eco.txt $picks $diodes $ties $touched $changed $wire_added
utl::info FLW 983 "[llength $touched] nets touched, [llength $changed] nets with new wiring,\
  [ord::dbu_to_microns $wire_added] um of wire added"

write_db $release/6_1_fill.odb
file copy -force $base/6_final.sdc $release/6_1_fill.sdc
