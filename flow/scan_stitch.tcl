# scan chains by location after global placement
# chains 4k to 4k+3 start and end in group k; a group short of flops borrows a run from its neighbour,
# entered and left through lockup latches, so that every chain is balanced within one flop
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster sg13g2_buf_1]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# clock tree of a flop: back through gates and buffers to its clock mux
proc clock_tree { net } {
  while { 1 } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      utl::error FLW 931 "clock net [$net getName] has no clock mux behind it"
    }
    set inst [$driver getInst]
    if { [regexp {^u_clk_mux_(g[0-3]|apb)\.} [$inst getName] -> tree] } {
      return $tree
    }
    if { [string match sg13g2_slgcp* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
      expr { [$iterm isInputSignal] ? [$iterm getNet] : "NULL" } }] NULL]
    if { [llength $inputs] != 1 } {
      utl::error FLW 932 "clock net [$net getName] is driven by [$inst getName], neither gate nor buffer"
    }
    set net [lindex $inputs 0]
  }
}

# hilbert curve index on a 1024 x 1024 grid over the die keeps neighbours in a chain close
set die [$block getDieArea]
set grid_size 1024
set grid_step [expr { max([$die dx], [$die dy]) / double($grid_size) }]
proc hilbert { grid_size x y } {
  set index 0
  for { set s [expr { $grid_size / 2 }] } { $s > 0 } { set s [expr { $s / 2 }] } {
    set rx [expr { ($x & $s) > 0 }]
    set ry [expr { ($y & $s) > 0 }]
    incr index [expr { $s * $s * ((3 * $rx) ^ $ry) }]
    if { $ry == 0 } {
      if { $rx == 1 } {
        set x [expr { $grid_size - 1 - $x }]
        set y [expr { $grid_size - 1 - $y }]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# flops by clock tree, each tree in curve order; the spare flops, on ties, join no chain
set trees [dict create g0 {} g1 {} g2 {} g3 {} apb {}]
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
    continue
  }
  set tree [clock_tree [[$inst findITerm CLK] getNet]]
  lassign [center $inst] x y
  set key [hilbert $grid_size [expr { int(($x - [$die xMin]) / $grid_step) }] [expr { int(($y - [$die yMin]) / $grid_step) }]]
  dict lappend trees $tree [list $key $inst]
}
foreach tree [dict keys $trees] {
  dict set trees $tree [lmap item [lsort -integer -index 0 [dict get $trees $tree]] { lindex $item 1 }]
}
set flop_count [tcl::mathop::+ {*}[lmap tree [dict keys $trees] { llength [dict get $trees $tree] }]]

# balanced lengths, the longer chains first
set lengths {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lappend lengths [expr { $flop_count / $chain_count + ($chain < $flop_count % $chain_count) }]
}

# runs lent across each group boundary: positive when group k's last chain takes the first flops of
# group k+1, negative when group k+1's first chain takes the last flops of group k
set pools {}
set surplus {}
for { set group 0 } { $group < 4 } { incr group } {
  set size [llength [dict get $trees g$group]]
  if { $group == 0 } {
    incr size [llength [dict get $trees apb]]
  }
  lappend surplus [expr { $size - [tcl::mathop::+ {*}[lrange $lengths [expr { 4 * $group }] [expr { 4 * $group + 3 }]]] }]
  lappend pools [dict get $trees g$group]
}
set flow 0
set detours [dict create 0 [dict get $trees apb]]
for { set group 0 } { $group < 3 } { incr group } {
  set flow [expr { $flow - [lindex $surplus $group] }]
  set lower [lindex $pools $group]
  set upper [lindex $pools [expr { $group + 1 }]]
  if { $flow > 0 } {
    dict lappend detours [expr { 4 * $group + 3 }] {*}[lrange $upper 0 [expr { $flow - 1 }]]
    lset pools [expr { $group + 1 }] [lrange $upper $flow end]
  } elseif { $flow < 0 } {
    set kept [expr { [llength $lower] + $flow }]
    dict lappend detours [expr { 4 * $group + 4 }] {*}[lrange $lower $kept end]
    lset pools $group [lrange $lower 0 [expr { $kept - 1 }]]
  }
}

# each chain: its own run from the group's pool, with a detour put in where it adds least wire
set orders {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set group [expr { $chain / 4 }]
  set detour [expr { [dict exists $detours $chain] ? [dict get $detours $chain] : {} }]
  set own [expr { [lindex $lengths $chain] - [llength $detour] }]
  set pool [lindex $pools $group]
  if { $own < 2 || $own > [llength $pool] } {
    utl::error FLW 933 "chain $chain can't take $own flops of group $group"
  }
  set run [lrange $pool 0 [expr { $own - 1 }]]
  lset pools $group [lrange $pool $own end]
  if { [llength $detour] } {
    set best 0
    set best_cost Inf
    for { set i 0 } { $i < $own - 1 } { incr i } {
      set here [lindex $run $i]
      set next [lindex $run [expr { $i + 1 }]]
      set cost [expr { [distance $here [lindex $detour 0]] + [distance [lindex $detour end] $next] - [distance $here $next] }]
      if { $cost < $best_cost } {
        set best $i
        set best_cost $cost
      }
    }
    set run [concat [lrange $run 0 $best] $detour [lrange $run [expr { $best + 1 }] end]]
  }
  lappend orders $run
}

# a synchronizer's first stage never ends a chain or a run before a lockup latch
set tree_of [dict create]
foreach tree [dict keys $trees] {
  foreach inst [dict get $trees $tree] {
    dict set tree_of $inst $tree
  }
}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set order [lindex $orders $chain]
  for { set i 1 } { $i < [llength $order] } { incr i } {
    set inst [lindex $order $i]
    set last [expr { $i == [llength $order] - 1 || [dict get $tree_of [lindex $order [expr { $i + 1 }]]] ne [dict get $tree_of $inst] }]
    set before [lindex $order [expr { $i - 1 }]]
    if { $last && [string match *sync_meta* [$inst getName]] && [dict get $tree_of $before] eq [dict get $tree_of $inst] } {
      lset order $i $before
      lset order [expr { $i - 1 }] $inst
    }
  }
  lset orders $chain $order
}

proc place_near { inst xy } {
  $inst setLocation {*}$xy
  $inst setPlacementStatus PLACED
}

proc port_xy { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set margin [ord::microns_to_dbu 10]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin) }]
  return [list $x $y]
}

# stitching: scan_in buffer, SCD of each flop, a lockup latch at each change of clock tree, scan_out buffer
set latch_count 0
set link_length 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set order [lindex $orders $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  # port buffers are kept once wired: timing repair took some of them out
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  place_near $buffer [port_xy $scan_in]
  [$buffer findITerm A] connect [$scan_in getNet]
  set net [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm X] connect $net
  $buffer setDoNotTouch 1
  set previous $buffer
  set previous_tree [dict get $tree_of [lindex $order 0]]
  set latches 0

  foreach inst $order {
    set tree [dict get $tree_of $inst]
    if { $tree ne $previous_tree } {
      # transparent while the launching clock is low, so the next tree takes the old value
      set name scan_lockup_${chain}_$latches
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set xy [list [[$previous getBBox] xMin] [[$previous getBBox] yMin]]
      place_near $latch $xy
      place_near $tie $xy
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set reset_net [odb::dbNet_create $block ${name}_reset]
      [$tie findITerm L_HI] connect $reset_net
      [$latch findITerm RESET_B] connect $reset_net
      set net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $net
      incr latches
      incr latch_count
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set link_length [expr { $link_length + [distance $previous $inst] }]
    set net [[$inst findITerm Q] getNet]
    set previous $inst
    set previous_tree $tree
  }

  # the unstitched port was tied low
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] ne "sg13g2_tielo" || [llength [[$iterm getInst] getITerms]] > 3 } {
      utl::error FLW 934 "scan_out\[$chain\] is driven by [[$iterm getInst] getName], not by a tie cell"
    }
    odb::dbInst_destroy [$iterm getInst]
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  place_near $buffer [port_xy $scan_out]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net
  $buffer setDoNotTouch 1
  utl::info FLW 935 "chain $chain: [llength $order] flops, $latches lockup latches, starts on [dict get $tree_of [lindex $order 0]], ends on $previous_tree"
}
global_connect
utl::info FLW 936 "$flop_count flops in $chain_count chains of [lindex $lengths end] to [lindex $lengths 0], $latch_count lockup latches, [format %.0f [expr { $link_length / 1000.0 }]] um between neighbours"

# tie sharing
source [file join $::env(FLOW_DIR) ties.tcl]

# reset trees
source [file join $::env(FLOW_DIR) reset_tree.tcl]
