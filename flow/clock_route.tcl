# path from the gcell of one point to that of another through a net's guides, as a list of gcell
# corners, empty where the guides do not join them
proc guide_path { net from to } {
  set grid [[ord::get_db_block] getGCellGrid]
  set step [expr { [lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0] }]
  set cells [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set level [[$guide getLayer] getRoutingLevel]
    for { set x [$box xMin] } { $x < [$box xMax] } { incr x $step } {
      for { set y [$box yMin] } { $y < [$box yMax] } { incr y $step } {
        dict set cells "$level $x $y" 1
      }
    }
  }
  # a pin may stand just outside the gcell of its guide, so each end is the nearest guided gcell
  set ends {}
  foreach point [list $from $to] {
    lassign $point x y
    set nearest {}
    set distance {}
    dict for {cell found} $cells {
      lassign $cell level cell_x cell_y
      set d [expr { abs($cell_x + $step / 2 - $x) + abs($cell_y + $step / 2 - $y) }]
      if { $distance eq {} || $d < $distance } {
        set distance $d
        set nearest [list $cell_x $cell_y]
      }
    }
    lappend ends $nearest
  }
  lassign $ends start goal
  set parent [dict create]
  set queue {}
  dict for {cell found} $cells {
    if { [lrange $cell 1 2] eq $start } {
      dict set parent $cell ""
      lappend queue $cell
    }
  }
  set end ""
  while { [llength $queue] && $end eq "" } {
    set next {}
    foreach cell $queue {
      lassign $cell level x y
      if { [list $x $y] eq $goal } {
        set end $cell
        break
      }
      foreach neighbour [list "$level [expr { $x + $step }] $y" "$level [expr { $x - $step }] $y" \
          "$level $x [expr { $y + $step }]" "$level $x [expr { $y - $step }]" \
          "[expr { $level + 1 }] $x $y" "[expr { $level - 1 }] $x $y"] {
        if { [dict exists $cells $neighbour] && ![dict exists $parent $neighbour] } {
          dict set parent $neighbour $cell
          lappend next $neighbour
        }
      }
    }
    set queue $next
  }
  set path {}
  while { $end ne "" } {
    set place [lrange $end 1 2]
    if { [lindex $path 0] ne $place } {
      set path [linsert $path 0 $place]
    }
    set end [dict get $parent $end]
  }
  return $path
}

# the place nearest the middle of a path, between its first and last eighth, that lies off every
# macro and placement blockage: a gcell's centre, or one gcell beside it where a route runs along a
# macro's edge
proc path_middle { path } {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set step [expr { [lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0] }]
  set blocked {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      lappend blocked [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend blocked [$blockage getBBox]
  }
  set middle [expr { [llength $path] / 2 }]
  for { set offset 0 } { $offset <= [llength $path] * 3 / 8 } { incr offset } {
    foreach index [list [expr { $middle - $offset }] [expr { $middle + $offset }]] {
      if { $index < 0 || $index >= [llength $path] } {
        continue
      }
      lassign [lindex $path $index] x y
      set x [expr { $x + $step / 2 }]
      set y [expr { $y + $step / 2 }]
      foreach {dx dy} [list 0 0 0 $step 0 -$step $step 0 -$step 0] {
        set free 1
        foreach box $blocked {
          if { $x + $dx > [$box xMin] && $x + $dx < [$box xMax] && $y + $dy > [$box yMin] && $y + $dy < [$box yMax] } {
            set free 0
            break
          }
        }
        if { $free } {
          return [list $index [expr { $x + $dx }] [expr { $y + $dy }]]
        }
      }
    }
  }
  return {}
}

# a clock net's loads behind the middle of the route to its worst load go onto a new sg13g2_buf_8
# there. an sg13g2_buf_16 drew 16 uW at full traffic for its own switching, twice as much, and the
# trunks' wide rule on the new net sent its route round the field's edge. returns the buffer, or
# nothing where the route has no free place near its middle
proc split_on_route { pin name } {
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
  set loads {}
  set far_load {}
  set far_slew 0.0
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set iterm [[$block findInst [get_full_name [get_cells -of_objects $load]]] findITerm [get_property $load lib_pin_name]]
    lappend loads [list $load $iterm]
    if { [get_property $load slew_max] >= $far_slew } {
      set far_slew [get_property $load slew_max]
      set far_load $iterm
    }
  }
  lassign [$far_load getAvgXY] found load_x load_y
  set path [guide_path $net [list $x $y] [list $load_x $load_y]]
  set middle [path_middle $path]
  if { $middle eq {} } {
    return {}
  }
  lassign $middle index middle_x middle_y
  set behind {}
  foreach load $loads {
    lassign [[lindex $load 1] getAvgXY] found load_x load_y
    if { [lsearch -exact [guide_path $net [list $x $y] [list $load_x $load_y]] [lindex $path $index]] >= 0 } {
      lappend behind [lindex $load 0]
    }
  }
  set grid [$block getGCellGrid]
  set step [expr { [lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0] }]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $behind \
    -location [list [ord::dbu_to_microns $middle_x] [ord::dbu_to_microns $middle_y]] -buffer_name $name -net_name $name]
  utl::info FLW 994 "clock net [$net getName] ([format %.0f [ord::dbu_to_microns [expr { [llength $path] * $step }]]] um of route): [llength $behind] of [llength $loads] loads on [get_full_name $buffer] at ([ord::dbu_to_microns $middle_x], [ord::dbu_to_microns $middle_y])"
  return $buffer
}
