# ties on the placed layout: a pin that the legaliser left beyond tie_limit gets a tie of its own,
# or takes its tie along where the tie keeps no other load, and the legaliser places that tie again
set block [ord::get_db_block]
set tie_limit [ord::microns_to_dbu 40.0]
set tie_pins [dict create sg13g2_tiehi L_HI sg13g2_tielo L_LO]

proc tie_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# pins beyond the limit by tie, each list led by the tie and whether the tie keeps none of its loads
proc far_pins { block tie_pins limit } {
  set far {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![dict exists $tie_pins $master] } {
      continue
    }
    set output [$inst findITerm [dict get $tie_pins $master]]
    set net [$output getNet]
    if { $net eq "NULL" || [llength [$net getBTerms]] } {
      continue
    }
    lassign [tie_center $inst] tie_x tie_y
    set pins {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if { $iterm ne $output && abs($x - $tie_x) + abs($y - $tie_y) > $limit } {
        lappend pins $iterm
      }
    }
    if { [llength $pins] } {
      lappend far [list $inst [expr { [llength $pins] == [llength [$net getITerms]] - 1 }] $pins]
    }
  }
  return $far
}

# the legaliser may push a tie that stood within reach out of it, so this repeats a few times
set moved 0
set added 0
for { set round 1 } { $round <= 3 } { incr round } {
  set far [far_pins $block $tie_pins $tie_limit]
  if { $far eq "" } {
    break
  }
  foreach item $far {
    lassign $item old_tie none_kept pins
    set master [$old_tie getMaster]
    foreach iterm $pins {
      set load [$iterm getInst]
      if { $none_kept && $iterm eq [lindex $pins 0] } {
        set tie $old_tie
        incr moved
      } else {
        set name [$load getName]_tie_$added
        set net [odb::dbNet_create $block ${name}_out]
        set old_net [$iterm getNet]
        $old_net setDoNotTouch 0
        $iterm disconnect
        $old_net setDoNotTouch 1
        $iterm connect $net
        set tie [odb::dbInst_create $block $master $name]
        [$tie findITerm [dict get $tie_pins [$master getName]]] connect $net
        $net setDoNotTouch 1
        $tie setDoNotTouch 1
        incr added
      }
      lassign [$iterm getAvgXY] found x y
      $tie setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
      $tie setPlacementStatus PLACED
    }
  }
  global_connect
  detailed_placement
  check_placement
}
if { $moved + $added } {
  utl::info FLW 993 "$added ties added and $moved moved beside pins that detailed placement left beyond [ord::dbu_to_microns $tie_limit] um"
}

# what the placed layout holds
set ties 0
set farthest 0
set sizes [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $tie_pins $master] } {
    continue
  }
  incr ties
  set output [$inst findITerm [dict get $tie_pins $master]]
  lassign [tie_center $inst] tie_x tie_y
  set loads [llength [[$output getNet] getBTerms]]
  foreach iterm [[$output getNet] getITerms] {
    if { $iterm ne $output } {
      lassign [$iterm getAvgXY] found x y
      set farthest [expr { max($farthest, abs($x - $tie_x) + abs($y - $tie_y)) }]
      incr loads
    }
  }
  dict incr sizes $loads
}
set histogram [lmap size [lsort -integer [dict keys $sizes]] { format "%d:%d" $size [dict get $sizes $size] }]
utl::info FLW 994 "$ties tie cells (pins:ties $histogram), farthest pin [format %.1f [ord::dbu_to_microns $farthest]] um from its tie"
set beyond [tcl::mathop::+ 0 {*}[lmap item [far_pins $block $tie_pins $tie_limit] { llength [lindex $item 2] }]]
if { $beyond } {
  utl::warn FLW 995 "$beyond constant pins beyond [ord::dbu_to_microns $tie_limit] um from their tie"
}
