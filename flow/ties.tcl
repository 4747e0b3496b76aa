# shared tie cells, from the places of global placement; the floorplan gave each constant pin its own
set block [ord::get_db_block]
set tie_fanout 8
# 10 um short of the limit on the placed layout (ties_placed.tcl), for the legaliser's moves
set tie_reach [ord::microns_to_dbu 30.0]

# rows by height, for the tie's place
set db [ord::get_db]
set site [[lindex [$block getRows] 0] getSite]
set pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [dict create pieces $pieces bottoms [lsort -integer [dict keys $pieces]] height [$site getHeight] \
  site [$site getWidth] tie [[$db findMaster sg13g2_tiehi] getWidth]]

# the nearest row that holds a tie at a point: {left bottom orientation}
proc tie_place { rows x y } {
  set bottoms [dict get $rows bottoms]
  set half [expr { [dict get $rows height] / 2 }]
  set site [dict get $rows site]
  set lower [lsearch -integer -bisect $bottoms [expr { $y - $half }]]
  set upper [expr { $lower + 1 }]
  while { $lower >= 0 || $upper < [llength $bottoms] } {
    if { $upper >= [llength $bottoms] || ($lower >= 0 && $y - [lindex $bottoms $lower] - $half <= [lindex $bottoms $upper] + $half - $y) } {
      set bottom [lindex $bottoms $lower]
      incr lower -1
    } else {
      set bottom [lindex $bottoms $upper]
      incr upper
    }
    foreach piece [dict get $rows pieces $bottom] {
      lassign $piece left right orientation
      if { $x >= $left && $x <= $right } {
        set offset [expr { min($x - [dict get $rows tie] / 2 - $left, $right - $left - 2 * $site) }]
        return [list [expr { $left + max($offset, 0) / $site * $site }] $bottom $orientation]
      }
    }
  }
  return {}
}

# farthest pin from the tie at a group's centre, and that place
proc reach { rows members } {
  set xs [lmap member $members { lindex $member 0 }]
  set ys [lmap member $members { lindex $member 1 }]
  set place [tie_place $rows [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }] \
    [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]]
  if { $place eq "" } {
    return [list Inf {}]
  }
  set tie_x [expr { [lindex $place 0] + [dict get $rows tie] / 2 }]
  set tie_y [expr { [lindex $place 1] + [dict get $rows height] / 2 }]
  set farthest 0
  foreach member $members {
    set farthest [expr { max($farthest, abs([lindex $member 0] - $tie_x) + abs([lindex $member 1] - $tie_y)) }]
  }
  return [list $farthest $place]
}

# a cell that global placement left over a macro moves far in detailed placement, so it keeps its tie
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc over_macro { macros inst } {
  set box [$inst getBBox]
  foreach area $macros {
    lassign $area x1 y1 x2 y2
    if { [$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2 } {
      return 1
    }
  }
  return 0
}

# constant pins by level and placement group; post_global_place.tcl left each cell its group's name
set tie_pins [dict create sg13g2_tiehi L_HI sg13g2_tielo L_LO]
set pins [dict create]
set tie_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $tie_pins $master] } {
    continue
  }
  incr tie_count
  set net [[$inst findITerm [dict get $tie_pins $master]] getNet]
  if { $net eq "NULL" || [llength [$net getBTerms]] || [$inst isDoNotTouch] } {
    continue
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if { $load eq $inst || ([[$load getMaster] getType] ne "BLOCK" && [over_macro $macros $load]) } {
      continue
    }
    set group ""
    set property [odb::dbStringProperty_find $load placement_group]
    if { $property ne "NULL" } {
      set group [$property getValue]
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend pins [list $master $group] [list $x $y $iterm $inst]
  }
}
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst placement_group]
  if { $property ne "NULL" } {
    odb::dbProperty_destroy $property
  }
}

# clusters: from the westmost free pin, its nearest free neighbours while the tie still reaches all
set clusters {}
set cell [expr { 2 * $tie_reach }]
dict for {key members} $pins {
  set members [lsort -integer -index 0 [lsort -integer -index 1 $members]]
  set buckets [dict create]
  set index 0
  foreach member $members {
    dict lappend buckets [list [expr { [lindex $member 0] / $cell }] [expr { [lindex $member 1] / $cell }]] $index
    incr index
  }
  set free [lrepeat [llength $members] 1]
  for { set seed 0 } { $seed < [llength $members] } { incr seed } {
    if { ![lindex $free $seed] } {
      continue
    }
    lassign [lindex $members $seed] seed_x seed_y
    set column [expr { $seed_x / $cell }]
    set line [expr { $seed_y / $cell }]
    set near {}
    foreach dx { -1 0 1 } {
      foreach dy { -1 0 1 } {
        set bucket [list [expr { $column + $dx }] [expr { $line + $dy }]]
        if { ![dict exists $buckets $bucket] } {
          continue
        }
        foreach other [dict get $buckets $bucket] {
          if { $other != $seed && [lindex $free $other] } {
            lassign [lindex $members $other] x y
            lappend near [list [expr { abs($x - $seed_x) + abs($y - $seed_y) }] $other]
          }
        }
      }
    }
    set cluster [list $seed]
    lassign [reach $rows [list [lindex $members $seed]]] farthest place
    foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 $near]] {
      lassign $candidate distance other
      if { [llength $cluster] == $tie_fanout || $distance > 2 * $tie_reach } {
        break
      }
      set trial [concat $cluster $other]
      lassign [reach $rows [lmap member $trial { lindex $members $member }]] trial_farthest trial_place
      if { $trial_farthest <= $tie_reach } {
        set cluster $trial
        set farthest $trial_farthest
        set place $trial_place
      }
    }
    foreach member $cluster {
      lset free $member 0
    }
    lappend clusters [list [lmap member $cluster { lindex $members $member }] $place $farthest]
  }
}

# the seed's tie drives the cluster from its centre; the other ties go
set removed 0
set longest 0
set sizes [dict create]
foreach cluster $clusters {
  lassign $cluster members place farthest
  set tie [lindex $members 0 3]
  set tie_net [[$tie findITerm [dict get $tie_pins [[$tie getMaster] getName]]] getNet]
  if { $place ne "" } {
    lassign $place left bottom orientation
    $tie setOrient $orientation
    $tie setLocation $left $bottom
    $tie setPlacementStatus PLACED
    set longest [expr { max($longest, $farthest) }]
  }
  foreach member [lrange $members 1 end] {
    lassign $member x y iterm old_tie
    set old_net [$iterm getNet]
    if { $old_net eq $tie_net } {
      continue
    }
    $iterm disconnect
    $iterm connect $tie_net
    if { [llength [$old_net getITerms]] == 1 } {
      odb::dbInst_destroy $old_tie
      odb::dbNet_destroy $old_net
      incr removed
    }
  }
  # kept whole, since the placement repair would give each macro pin a tie of its own again
  $tie_net setDoNotTouch 1
  $tie setDoNotTouch 1
  dict incr sizes [llength $members]
}
set histogram [lmap size [lsort -integer [dict keys $sizes]] { format "%d:%d" $size [dict get $sizes $size] }]
utl::info FLW 991 "[tcl::mathop::+ {*}[lmap members [dict values $pins] { llength $members }]] constant pins in [llength $clusters] clusters (pins:clusters $histogram), farthest pin [format %.1f [ord::dbu_to_microns $longest]] um from its tie"
utl::info FLW 992 "$tie_count tie cells before, [expr { $tie_count - $removed }] after"
