# the base pin INSTANCE/PIN of a description
proc base_pin { block path } {
  set cut [string last / $path]
  set name [string range $path 0 [expr { $cut - 1 }]]
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst eq "NULL" } {
    utl::error FLW 971 "no instance $name in the base"
  }
  set iterm [$inst findITerm [string range $path [expr { $cut + 1 }] end]]
  if { $iterm eq "NULL" } {
    utl::error FLW 971 "no pin $path in the base"
  }
  return $iterm
}

proc point { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  return [list $x $y]
}

proc centre { points } {
  set xs [lmap place $points { lindex $place 0 }]
  set ys [lmap place $points { lindex $place 1 }]
  return [list [expr { round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs]) }] \
    [expr { round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys]) }]]
}

proc box_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { from to } {
  return [expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }]
}

proc is_tie_net { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

# free: every input on a tie net or open, the output open
proc is_free { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net ne "NULL" } {
      return 0
    }
    if { [$iterm isInputSignal] && $net ne "NULL" && ![is_tie_net $net] } {
      return 0
    }
  }
  return 1
}

# dont_touch, which the spares and tie nets carry, is lifted for an edit and put back after it
proc lift_dont_touch { objects } {
  set held {}
  foreach object [lsort -unique $objects] {
    if { [$object isDoNotTouch] } {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  return $held
}

# every cell with its type and place, and the wiring of every net as the database encodes it
proc cell_list { block } {
  set cells {}
  foreach inst [$block getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort $cells]
}

proc wiring { block } {
  set found [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    set shapes {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      lappend shapes [$wire getOpcode $index] [$wire getData $index]
    }
    dict set found [$net getName] [join $shapes]
  }
  return $found
}

proc wire_length { block } {
  set length 0
  foreach net [$block getNets] {
    if { [$net getWire] ne "NULL" } {
      incr length [[$net getWire] getLength]
    }
  }
  return $length
}

# nets whose wiring differs between two snapshots
proc rewired { before after } {
  set changed {}
  foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    if { ![dict exists $before $name] || ![dict exists $after $name] || [dict get $before $name] ne [dict get $after $name] } {
      lappend changed $name
    }
  }
  return $changed
}

# the free spare diode nearest the gates that a net charges, from check_antennas' report of the net
proc nearest_diode { block diodes report } {
  set file [open $report]
  set gate_pins {}
  foreach {match path} [regexp -all -inline -line {^\s*Pin:\s+(\S+)} [read $file]] {
    lappend gate_pins [point [base_pin $block $path]]
  }
  close $file
  set target [centre $gate_pins]
  set best {}
  set nearest Inf
  foreach diode $diodes {
    set span [distance $target [box_centre $diode]]
    if { $span < $nearest } {
      set best $diode
      set nearest $span
    }
  }
  return [list $best $nearest]
}

# a wire as a list of the encoder's steps, with layers, vias and pins by name, so that it can be
# written out of one database and built again in another
proc wire_steps { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while { [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
    switch $opcode \
      $::odb::dbWireDecoder_PATH {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType] {}]
      } $::odb::dbWireDecoder_JUNCTION {
        lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType] {}]
      } $::odb::dbWireDecoder_SHORT {
        lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_VWIRE {
        lappend steps [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_POINT {
        lappend steps [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
      } $::odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
      } $::odb::dbWireDecoder_VIA {
        lappend steps [list via [[$decoder getVia] getName] [$decoder getJunctionId]]
      } $::odb::dbWireDecoder_TECH_VIA {
        lappend steps [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      } $::odb::dbWireDecoder_RECT {
        lappend steps [list rect {*}[$decoder getRect]]
      } $::odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $::odb::dbWireDecoder_BTERM {
        lappend steps [list bterm [[$decoder getBTerm] getName]]
      } $::odb::dbWireDecoder_RULE {
        # the rule of the path or junction just read
        set rule [$decoder getRule]
        set last [lindex $steps end]
        lset last 3 [list [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
        lset steps end $last
      }
  }
  return $steps
}

proc build_wire { block net steps } {
  set tech [[$block getDb] getTech]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set junctions [dict create]
  foreach step $steps {
    set rest [lassign $step kind]
    switch $kind {
      path {
        lassign $rest layer type rule
        if { $rule eq "" } {
          $encoder newPath [$tech findLayer $layer] $type
        } else {
          $encoder newPath [$tech findLayer $layer] $type [layer_rule $block $rule]
        }
      }
      junction {
        lassign $rest junction type rule
        if { $rule eq "" } {
          $encoder newPath [dict get $junctions $junction] $type
        } else {
          $encoder newPath [dict get $junctions $junction] $type [layer_rule $block $rule]
        }
      }
      short {
        lassign $rest junction layer type
        $encoder newPathShort [dict get $junctions $junction] [$tech findLayer $layer] $type
      }
      vwire {
        lassign $rest junction layer type
        $encoder newPathVirtualWire [dict get $junctions $junction] [$tech findLayer $layer] $type
      }
      point {
        lassign $rest x y junction
        dict set junctions $junction [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $rest x y extension junction
        dict set junctions $junction [$encoder addPoint $x $y $extension]
      }
      via {
        lassign $rest name junction
        dict set junctions $junction [$encoder addVia [$block findVia $name]]
      }
      tech_via {
        lassign $rest name junction
        dict set junctions $junction [$encoder addTechVia [$tech findVia $name]]
      }
      rect {
        $encoder addRect {*}$rest
      }
      iterm {
        lassign $rest inst pin
        $encoder addITerm [[$block findInst $inst] findITerm $pin]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $rest 0]]
      }
    }
  }
  $encoder end
}

proc layer_rule { block rule } {
  lassign $rule name layer
  return [[$block findNonDefaultRule $name] getLayerRule [[[$block getDb] getTech] findLayer $layer]]
}

# the shapes of a wire, each as its layer or via and its box
proc wire_shapes { wire } {
  set found {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    set box [$shape getBox]
    set name [expr { [$shape isVia] ? [[expr { [$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia] }] getName] : [[$shape getTechLayer] getName] }]
    lappend found [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort -unique $found]
}

# the layers that a revision on the routing layers bottom-top may change: Metal1 for the pins, the
# routing layers up to top and the cut layers between them
proc revision_layers { tech range } {
  set top [[$tech findLayer [lindex [split $range -] 1]] getRoutingLevel]
  set layers {}
  foreach layer [$tech getLayers] {
    if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top } {
      lappend layers [$layer getName]
    } elseif { [$layer getType] eq "CUT" && [$layer getUpperLayer] ne "NULL" && [[$layer getUpperLayer] getRoutingLevel] <= $top
      && [$layer getLowerLayer] ne "NULL" && [[$layer getLowerLayer] getType] eq "ROUTING" } {
      lappend layers [$layer getName]
    }
  }
  return $layers
}

# whether the rectangles of a layer cover a box: each strip between their x edges is covered across
proc covered { box rects } {
  lassign $box x0 y0 x1 y1
  set edges [list $x0 $x1]
  foreach rect $rects {
    foreach x [list [lindex $rect 0] [lindex $rect 2]] {
      if { $x > $x0 && $x < $x1 } {
        lappend edges $x
      }
    }
  }
  set edges [lsort -integer -unique $edges]
  for {set index 1} {$index < [llength $edges]} {incr index} {
    set middle [expr { ([lindex $edges $index-1] + [lindex $edges $index]) / 2.0 }]
    set spans [lsort -real -index 0 [lmap rect $rects {
      expr { [lindex $rect 0] <= $middle && [lindex $rect 2] >= $middle ? [list [lindex $rect 1] [lindex $rect 3]] : [continue] }
    }]]
    set reach $y0
    foreach span $spans {
      if { [lindex $span 0] > $reach } {
        break
      }
      set reach [expr { max($reach, [lindex $span 1]) }]
    }
    if { $reach < $y1 } {
      return 0
    }
  }
  return 1
}

# shapes of a wire as wire_shapes gives them that other shapes do not hold: a via must stay as it
# was, and a wire's box may be split among boxes of its layer
proc lost_shapes { before after } {
  set by_layer [dict create]
  foreach shape $after {
    dict lappend by_layer [lindex $shape 0] [lrange $shape 1 4]
  }
  set lost {}
  foreach shape $before {
    if { $shape in $after } {
      continue
    }
    set layer [lindex $shape 0]
    if { [string match Via* $layer] || ![dict exists $by_layer $layer]
      || ![covered [lrange $shape 1 4] [dict get $by_layer $layer]] } {
      lappend lost $shape
    }
  }
  return $lost
}

# wire length and via count by layer of the named nets
proc layer_use { block names } {
  set use [dict create]
  set shape [odb::dbShape]
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net getWire] eq "NULL" } {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while { [$shapes next $shape] } {
      if { [$shape isVia] } {
        set via [expr { [$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia] }]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if { [$layer getType] eq "CUT" } {
            dict incr use "[$layer getName] vias"
          }
        }
      } else {
        dict incr use "[[$shape getTechLayer] getName] wire" [$shape getLength]
      }
    }
  }
  return $use
}

# the stage's summary: spares taken, ties, nets touched, rewired, extended by a branch and cut back to
# a stub, wire added, the layers of the touched nets' wiring, and the names of the nets rewired,
# touched, extended and cut
proc write_summary { block path picks diodes ties touched changed wire_added {extended {}} {cut {}} } {
  set summary [open $path w]
  foreach pick $picks {
    lassign $pick name spare master x y span
    puts $summary "gate $name $spare $master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $span]"
  }
  foreach diode $diodes {
    lassign $diode name spare master span
    puts $summary "diode $name $spare $master [ord::dbu_to_microns $span]"
  }
  foreach tie $ties {
    lassign $tie pin cell master span
    puts $summary "tie $pin $cell $master [ord::dbu_to_microns $span]"
  }
  set types [dict create]
  foreach pick $picks {
    dict incr types [lindex $pick 2]
  }
  foreach diode $diodes {
    dict incr types [lindex $diode 2]
  }
  dict for {master count} $types {
    puts $summary "spares $master $count"
  }
  puts $summary "nets_touched [llength $touched]"
  puts $summary "nets_rewired [llength $changed]"
  puts $summary "nets_extended [llength $extended]"
  puts $summary "nets_cut [llength $cut]"
  puts $summary "wire_added_um [ord::dbu_to_microns $wire_added]"
  set use [layer_use $block $touched]
  foreach key [lsort [dict keys $use]] {
    set amount [dict get $use $key]
    lassign $key layer kind
    puts $summary [expr { $kind eq "wire" ? "layer_wire_um $layer [ord::dbu_to_microns $amount]" : "layer_vias $layer $amount" }]
  }
  foreach name [lsort $changed] {
    puts $summary "rewired $name [expr { $name in $touched ? "touched" : "neighbour" }]"
  }
  foreach name [lsort $touched] {
    puts $summary "touched $name"
  }
  foreach name [lsort $extended] {
    puts $summary "extended $name"
  }
  foreach name [lsort $cut] {
    puts $summary "cut $name"
  }
  close $summary
}

# a wire's steps as paths that each start with a layer and a point, so that one can be left out
# without breaking the others. a path that starts on a junction starts at the junction's place and
# layer. a wire with a short or virtual path gives {}
proc wire_paths { block steps } {
  set tech [[$block getDb] getTech]
  set paths {}
  set path {}
  set places [dict create]
  set layer {}
  foreach step $steps {
    set rest [lassign $step kind]
    switch $kind {
      path {
        if { [llength $path] > 0 } {
          lappend paths $path
        }
        set layer [lindex $rest 0]
        set path [list $step]
      }
      junction {
        if { [llength $path] > 0 } {
          lappend paths $path
        }
        lassign $rest junction type rule
        lassign [dict get $places $junction] x y layer
        set path [list [list path $layer $type $rule] [list point $x $y start_$junction]]
      }
      point - point_ext {
        set junction [lindex $rest end]
        lappend path $step
        dict set places $junction [list {*}[lrange $rest 0 1] $layer]
        set last [lrange $rest 0 1]
      }
      via - tech_via {
        lassign $rest name junction
        set object [expr { $kind eq "tech_via" ? [$tech findVia $name] : [$block findVia $name] }]
        set bottom [[$object getBottomLayer] getName]
        set layer [expr { $layer eq $bottom ? [[$object getTopLayer] getName] : $bottom }]
        lappend path $step
        dict set places $junction [list {*}$last $layer]
      }
      rect - iterm - bterm {
        lappend path $step
      }
      default {
        return {}
      }
    }
  }
  if { [llength $path] > 0 } {
    lappend paths $path
  }
  return $paths
}

# the boxes of a path, each as its layer's name and corners: wires with their width and end
# extensions, vias with their metal and cut boxes, and patches
proc path_boxes { block path } {
  set tech [[$block getDb] getTech]
  set boxes {}
  set last {}
  foreach step $path {
    set rest [lassign $step kind]
    switch $kind {
      path {
        lassign $rest layer type rule
        set width [expr { $rule eq "" ? [[$tech findLayer $layer] getWidth] : [[layer_rule $block $rule] getWidth] }]
        set last {}
      }
      point - point_ext {
        set x [lindex $rest 0]
        set y [lindex $rest 1]
        set extension [expr { $kind eq "point_ext" ? [lindex $rest 2] : $width / 2 }]
        if { [llength $last] > 0 } {
          lassign $last x0 y0 extension0
          if { $y0 == $y } {
            lassign [expr { $x0 < $x ? [list $x0 $extension0 $x $extension] : [list $x $extension $x0 $extension0] }] low low_extension high high_extension
            lappend boxes [list $layer [expr { $low - $low_extension }] [expr { $y - $width / 2 }] \
              [expr { $high + $high_extension }] [expr { $y + $width / 2 }]]
          } else {
            lassign [expr { $y0 < $y ? [list $y0 $extension0 $y $extension] : [list $y $extension $y0 $extension0] }] low low_extension high high_extension
            lappend boxes [list $layer [expr { $x - $width / 2 }] [expr { $low - $low_extension }] \
              [expr { $x + $width / 2 }] [expr { $high + $high_extension }]]
          }
        }
        set last [list $x $y $extension]
      }
      via - tech_via {
        set object [expr { $kind eq "tech_via" ? [$tech findVia [lindex $rest 0]] : [$block findVia [lindex $rest 0]] }]
        lassign $last x y
        foreach box [$object getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
            [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
        }
        set bottom [[$object getBottomLayer] getName]
        set layer [expr { $layer eq $bottom ? [[$object getTopLayer] getName] : $bottom }]
        set width [[$tech findLayer $layer] getWidth]
        set last [list $x $y [expr { $width / 2 }]]
      }
      rect {
        lassign $rest x0 y0 x1 y1
        lassign $last x y
        lappend boxes [list $layer [expr { $x + $x0 }] [expr { $y + $y0 }] [expr { $x + $x1 }] [expr { $y + $y1 }]]
      }
    }
  }
  return $boxes
}

# the shapes of pins, as path_boxes gives boxes
proc pin_boxes { iterm } {
  return [lmap geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }]
}

proc port_boxes { bterm } {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# whether two lists of boxes touch on a layer
proc touching { boxes others } {
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    foreach other $others {
      lassign $other other_layer u0 v0 u1 v1
      if { $layer eq $other_layer && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1 } {
        return 1
      }
    }
  }
  return 0
}

# nodes of a graph given by adjacency lists that reach start, with the nodes of skip left out
proc reached { adjacent start skip } {
  set seen [dict create $start 1]
  set queue [list $start]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue node]
    foreach other [dict get $adjacent $node] {
      if { ![dict exists $seen $other] && ![dict exists $skip $other] } {
        dict set seen $other 1
        lappend queue $other
      }
    }
  }
  return $seen
}

# a net that only loses pins keeps its wiring above the revision's layers: from each lost pin the
# wiring is cut back on the revision's layers, path by path, as long as what is cut off leads to
# nothing else, up to the first via above those layers. a wire or patch on which such a via lands
# stays, since the via needs its enclosure. the paths above are marked FIXED, since they are the
# released layout's, and the router's check then leaves the stub's dead ends out of its count.
# gives the paths kept and the count cut, or {} where the wiring would not join the net's other
# pins once cut, or would still reach a lost pin
proc cut_branches { block net lost layers } {
  set tech [[$block getDb] getTech]
  set paths [wire_paths $block [wire_steps [$net getWire]]]
  if { [llength $paths] == 0 } {
    return {}
  }
  set nodes [dict create]
  set above [dict create]
  set metal_only [dict create]
  set index 0
  foreach path $paths {
    set boxes [path_boxes $block $path]
    dict set nodes $index $boxes
    dict set metal_only $index 1
    foreach box $boxes {
      set layer [$tech findLayer [lindex $box 0]]
      if { [lindex $box 0] ni $layers } {
        dict set above $index 1
      }
      if { [$layer getType] eq "CUT" } {
        dict set metal_only $index 0
      }
    }
    incr index
  }
  set pins {}
  foreach iterm [$net getITerms] {
    dict set nodes pin[llength $pins] [pin_boxes $iterm]
    lappend pins pin[llength $pins]
  }
  foreach bterm [$net getBTerms] {
    dict set nodes pin[llength $pins] [port_boxes $bterm]
    lappend pins pin[llength $pins]
  }
  set lost_boxes [concat {*}[lmap iterm $lost { pin_boxes $iterm }]]

  set adjacent [dict create]
  dict for {node boxes} $nodes {
    dict set adjacent $node {}
  }
  set names [dict keys $nodes]
  for {set first 0} {$first < [llength $names]} {incr first} {
    set node [lindex $names $first]
    for {set second [expr { $first + 1 }]} {$second < [llength $names]} {incr second} {
      set other [lindex $names $second]
      if { [touching [dict get $nodes $node] [dict get $nodes $other]] } {
        dict lappend adjacent $node $other
        dict lappend adjacent $other $node
      }
    }
  }
  set landing [dict create]
  dict for {node boxes} $nodes {
    if { [string is integer $node] && [dict get $metal_only $node] } {
      foreach other [dict get $adjacent $node] {
        if { [dict exists $above $other] } {
          dict set landing $node 1
        }
      }
    }
  }

  # a path goes if the paths and pins it touches stay joined without it
  set removed [dict create]
  set queue [lmap node [dict keys $nodes] { expr { [string is integer $node] && [touching [dict get $nodes $node] $lost_boxes] ? $node : [continue] } }]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue node]
    if { [dict exists $removed $node] || [dict exists $above $node] || [dict exists $landing $node] } {
      continue
    }
    set others [lmap other [dict get $adjacent $node] { expr { [dict exists $removed $other] ? [continue] : $other } }]
    if { [llength $others] > 1 } {
      set seen [reached $adjacent [lindex $others 0] [dict merge $removed [dict create $node 1]]]
      if { [llength [lmap other $others { expr { [dict exists $seen $other] ? [continue] : $other } }]] > 0 } {
        continue
      }
    }
    dict set removed $node 1
    lappend queue {*}[lmap other $others { expr { [string is integer $other] ? $other : [continue] } }]
  }

  # what stays must reach no lost pin and join every other pin, with nothing left apart
  set kept [lmap node [dict keys $nodes] { expr { [string is integer $node] && ![dict exists $removed $node] ? $node : [continue] } }]
  if { [llength $kept] == 0 } {
    return {}
  }
  foreach node $kept {
    if { [touching [dict get $nodes $node] $lost_boxes] } {
      return {}
    }
  }
  set seen [reached $adjacent [lindex $kept 0] $removed]
  foreach node [concat $kept $pins] {
    if { ![dict exists $seen $node] } {
      return {}
    }
  }
  return [list [lmap node $kept {
    set path [lindex $paths $node]
    if { [dict exists $above $node] } {
      lset path 0 2 FIXED
    }
    set path
  }] [dict size $removed]]
}

# the layers of a shape as wire_shapes names it: a wire's layer, or each layer of a via
proc shape_layers { block name } {
  set tech [[$block getDb] getTech]
  if { [$tech findLayer $name] ne "NULL" } {
    return [list $name]
  }
  set via [$tech findVia $name]
  if { $via eq "NULL" } {
    set via [$block findVia $name]
  }
  return [lsort -unique [lmap box [$via getBoxes] { [$box getTechLayer] getName }]]
}
