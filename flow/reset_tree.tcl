# reset trees by location, after global placement and before the placement's repair
# the trees' nets and buffers are dont_touch, since the repair would otherwise rebuffer them for
# fanout and crosstalk, which gave release 1.0 strings of up to 45 buffers
set block [ord::get_db_block]
set db [ord::get_db]
set fanout_limit 8
set level_limit 8
set leaf_span [ord::microns_to_dbu 200.0]
set span_growth 4
set segment_length [ord::microns_to_dbu 1000.0]
set transition_target 0.3
set buffer_sizes {1 2 4 8 16}
set reset_upper_layers Metal4-Metal5

proc reset_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc reset_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# buffers behind a net and the input pins beyond them. an inverter is a load where other logic
# reads the synchronizer, and an error inside a tree
proc reset_fanout { net {inverters error} } {
  set buffers {}
  set loads {}
  set nets [list $net]
  while { [llength $nets] } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_buf_* $master] } {
        lappend buffers $inst
        lappend nets [reset_output $inst]
      } elseif { [string match sg13g2_inv_* $master] && $inverters eq "error" } {
        utl::error FLW 971 "reset net [$net getName] passes inverter [$inst getName]"
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $buffers $loads]
}

proc reset_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# groups of at most fanout items within the span, split in two across the longer side of the box,
# each half taking items in proportion to the full groups it needs
proc reset_groups { items fanout span } {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set count [llength $items]
  if { $count <= $fanout && $width + $height <= $span } {
    return [list $items]
  }
  set axis [expr { $width >= $height ? 0 : 1 }]
  set items [lsort -integer -index $axis $items]
  if { $count > $fanout } {
    set needed [expr { ($count + $fanout - 1) / $fanout }]
    set split [expr { round(double($count) * ($needed / 2) / $needed) }]
  } else {
    # few items spread wide: cut at the widest gap
    set split 1
    set widest -1
    for { set i 1 } { $i < $count } { incr i } {
      set gap [expr { [lindex $items $i $axis] - [lindex $items [expr { $i - 1 }] $axis] }]
      if { $gap > $widest } {
        set widest $gap
        set split $i
      }
    }
  }
  return [concat [reset_groups [lrange $items 0 [expr { $split - 1 }]] $fanout $span] \
    [reset_groups [lrange $items $split end] $fanout $span]]
}

# a place off the macro rows' blockages and the keep-out, inside the core
proc reset_free_place { block x y margin } {
  set core [$block getCoreArea]
  set boxes [lmap blockage [$block getBlockages] { $blockage getBBox }]
  for { set pass 0 } { $pass < 8 } { incr pass } {
    set moved 0
    foreach box $boxes {
      if { $x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax] } {
        continue
      }
      set best {}
      foreach candidate [list [list [expr { [$box xMin] - $margin }] $y] [list [expr { [$box xMax] + $margin }] $y] \
        [list $x [expr { [$box yMin] - $margin }]] [list $x [expr { [$box yMax] + $margin }]]] {
        lassign $candidate cx cy
        if { $cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax] } {
          continue
        }
        set cost [expr { abs($cx - $x) + abs($cy - $y) }]
        if { $best eq "" || $cost < [lindex $best 2] } {
          set best [list $cx $cy $cost]
        }
      }
      lassign $best x y
      set moved 1
    }
    if { !$moved } {
      break
    }
  }
  set x [expr { min(max($x, [$core xMin] + $margin), [$core xMax] - $margin) }]
  set y [expr { min(max($y, [$core yMin] + $margin), [$core yMax] - $margin) }]
  return [list $x $y]
}

proc reset_place { block inst x y } {
  set master [$inst getMaster]
  lassign [reset_free_place $block $x $y [ord::microns_to_dbu 4.0]] x y
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
}

# repeaters on a straight line from a driver to a far load, the first within half a segment of the
# driver, so that neither the driver's net nor a repeater's runs longer than a segment
proc reset_repeat { block driver load master segment prefix } {
  lassign [reset_center $driver] driver_x driver_y
  lassign [reset_center [$load getInst]] load_x load_y
  set distance [expr { abs($load_x - $driver_x) + abs($load_y - $driver_y) }]
  set segments [expr { max(1, int(ceil(($distance / ($segment / 2.0) + 1) / 2.0))) }]
  set repeaters {}
  if { $segments == 1 } {
    return $repeaters
  }
  set net [$load getNet]
  $load disconnect
  for { set i 1 } { $i < $segments } { incr i } {
    set fraction [expr { (2.0 * $i - 1) / (2 * $segments - 1) }]
    set repeater [odb::dbInst_create $block $master ${prefix}_$i]
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_${i}_net]
    [$repeater findITerm X] connect $net
    reset_place $block $repeater [expr { round($driver_x + ($load_x - $driver_x) * $fraction) }] \
      [expr { round($driver_y + ($load_y - $driver_y) * $fraction) }]
    lappend repeaters $repeater
  }
  $load connect $net
  return $repeaters
}

set smallest_buffer [$db findMaster sg13g2_buf_[lindex $buffer_sizes 0]]
set largest_buffer [$db findMaster sg13g2_buf_[lindex $buffer_sizes end]]
set built {}
foreach {tree synchronizer} {core u_core_rst_sync apb u_apb_rst_sync} {
  # the multiplexer: the cell behind the synchronizer's output that drives reset pins
  set flops [lsearch -all -inline -regexp [lmap inst [$block getInsts] { $inst getName }] "^${synchronizer}\\.sync_out"]
  if { [llength $flops] != 1 } {
    utl::error FLW 972 "$synchronizer has [llength $flops] output flip-flops"
  }
  set sync_out [reset_output [$block findInst [lindex $flops 0]]]
  set roots {}
  foreach iterm [lindex [reset_fanout $sync_out load] 1] {
    # the next flip-flop of its scan chain reads the synchronizer at SCD, and may drive anything
    if { [[$iterm getMTerm] getName] eq "SCD" } {
      continue
    }
    set inst [$iterm getInst]
    set net [reset_output $inst]
    if { $net eq "NULL" } {
      continue
    }
    # other logic that reads the reset may invert it, which ends the search there
    foreach load [lindex [reset_fanout $net load] 1] {
      if { [[$load getMTerm] getName] eq "RESET_B" } {
        lappend roots $inst
        break
      }
    }
  }
  if { [llength $roots] != 1 } {
    utl::error FLW 973 "$synchronizer drives reset pins through [llength $roots] cells, not one multiplexer"
  }
  set mux [lindex $roots 0]
  set root_net [reset_output $mux]

  # buffers already on the net go, their loads are taken off
  lassign [reset_fanout $root_net] old_buffers loads
  foreach load $loads {
    $load disconnect
  }
  foreach buffer $old_buffers {
    set net [reset_output $buffer]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  set load_count [llength $loads]

  # levels from the leaves up, until the loads of one level fit one driver
  set items [lmap load $loads { concat [reset_center [$load getInst]] [list $load] }]
  set span $leaf_span
  set height 0
  set buffers {}
  while { [llength $items] > $fanout_limit } {
    incr height
    set groups [reset_groups $items $fanout_limit $span]
    set items {}
    set index 0
    foreach group $groups {
      set name ${tree}_reset_buffer_${height}_$index
      set buffer [odb::dbInst_create $block [expr { $height == 1 ? $smallest_buffer : $largest_buffer }] $name]
      # a netlist can't hold a net and an instance of one name
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm X] connect $net
      set x 0
      set y 0
      foreach item $group {
        lassign $item item_x item_y pin
        $pin connect $net
        incr x $item_x
        incr y $item_y
      }
      set x [expr { $x / [llength $group] }]
      set y [expr { $y / [llength $group] }]
      reset_place $block $buffer $x $y
      lappend items [list {*}[reset_center $buffer] [$buffer findITerm A]]
      lappend buffers $buffer
      incr index
    }
    set span [expr { $span * $span_growth }]
  }

  # the root beside the multiplexer drives the last level
  set root [odb::dbInst_create $block $largest_buffer ${tree}_reset_root]
  set net [odb::dbNet_create $block ${tree}_reset_root_net]
  [$root findITerm X] connect $net
  foreach item $items {
    [lindex $item 2] connect $net
  }
  [$root findITerm A] connect $root_net
  reset_place $block $root {*}[reset_center $mux]
  lappend buffers $root

  # the root and the levels above the second reach far loads through repeaters
  foreach buffer $buffers {
    if { ![regexp {_reset_(root|buffer_([3-9]|[1-9][0-9])_\d+)$} [$buffer getName]] } {
      continue
    }
    set index 0
    foreach load [[reset_output $buffer] getITerms] {
      if { [$load isOutputSignal] } {
        continue
      }
      lappend buffers {*}[reset_repeat $block $buffer $load $largest_buffer $segment_length [$buffer getName]_repeater_$index]
      incr index
    }
  }
  set levels 0
  foreach load $loads {
    set depth 0
    set net [$load getNet]
    while { $net ne $root_net } {
      incr depth
      set net [[[reset_driver $net] findITerm A] getNet]
    }
    set levels [expr { max($levels, $depth) }]
  }
  if { $levels > $level_limit } {
    utl::error FLW 974 "$tree reset tree has $levels levels, more than $level_limit"
  }
  dict set built $tree [dict create buffers $buffers loads $load_count levels $levels removed [llength $old_buffers] root_net $root_net]
}

# leaves by transition at the slow corner, the smallest buffer within the target. the levels above
# stay at the largest, against crosstalk on their long nets
estimate_parasitics -placement
set masters [lmap size $buffer_sizes { lindex [get_lib_cells */sg13g2_buf_$size] 0 }]
dict for {tree data} $built {
  set cells [dict create]
  foreach buffer [dict get $data buffers] {
    set name [$buffer getName]
    if { [string match ${tree}_reset_buffer_1_* $name] } {
      foreach master $masters {
        replace_cell [get_cells $name] $master
        if { [get_property [get_pins $name/X] slew_max] <= $transition_target } {
          break
        }
      }
    }
    dict incr cells [[$buffer getMaster] getName]
  }

  # the nets above the leaves on Metal4 and Metal5, away from the data buses and clock nets that fill
  # Metal2 and Metal3 in the macro channels, and over the macros rather than round them. the
  # router's own command for a net's layers is in the hook that RESET_LAYERS_TCL names
  set reset_upper_nets {}
  foreach buffer [dict get $data buffers] {
    if { ![string match ${tree}_reset_buffer_1_* [$buffer getName]] } {
      lappend reset_upper_nets [[reset_output $buffer] getName]
    }
  }
  if { ![info exists ::env(RESET_LAYERS_TCL)] } {
    utl::error FLW 976 "RESET_LAYERS_TCL is not set, so the $tree reset tree's nets would take any layer"
  }
  source $::env(RESET_LAYERS_TCL)

  # kept as built through every later repair
  foreach buffer [dict get $data buffers] {
    $buffer setDoNotTouch 1
    [reset_output $buffer] setDoNotTouch 1
  }
  [dict get $data root_net] setDoNotTouch 1
  set cell_list [lmap {master count} [lsort -stride 2 -dictionary $cells] { format "%d %s" $count $master }]
  utl::info FLW 975 "$tree reset tree: [dict get $data loads] loads, [dict get $data levels] levels,\
    [llength [dict get $data buffers]] buffers ([join $cell_list {, }]), [dict get $data removed] earlier buffers taken out"
}
