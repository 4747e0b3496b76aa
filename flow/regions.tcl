# placement regions of the units, from the macro rows as placed
# each unit goes where the specification's floorplan puts it, so that the data paths reach the
# bands through the channel mouths and no bus crosses the field through a column gap. the placer
# closes a region to every cell outside its group, so cells without a unit's name and the port
# buffers join the group that they connect to most. the regions steer global placement only and are
# removed after it
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [ord::microns_to_dbu 5.0]
set mouth_width [ord::microns_to_dbu 150.0]

# the buffer's macros in the row of its low word. an enable macro can stand in a row of its own
proc row_box { block prefix } {
  set boxes {}
  set low [$block findInst $prefix.u_sram_lo.u_macro]
  if { $low eq "NULL" } {
    utl::error FLW 941 "no macros under $prefix"
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "BLOCK" && [string match ${prefix}.* [$inst getName]] \
      && [[$inst getBBox] yMin] == [[$low getBBox] yMin] } {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if { $boxes eq "" } {
    utl::error FLW 941 "no macros under $prefix"
  }
  return [list [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] \
    [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]]
}

# one region and its group, from a box in database units. the placer bounds a region of several
# boxes by their outline, so each region is one box
proc add_region { block name box patterns } {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if { [$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" } {
      continue
    }
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if { [regexp $pattern $inst_name] } {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if { $count == 0 } {
    utl::error FLW 942 "region $name matches no instance"
  }
}

# the field and its bands, north to south
set bands {
  {cpu u_wbuf_cpu u_rbuf_cpu {cpu}}
  {adas u_wbuf_adas u_rbuf_adas {adas}}
  {cam u_wbuf_cam u_rbuf_disp {cam disp}}
}
set field_left [$core xMax]
set field_right [$core xMin]
set field_top [$core yMin]
foreach band $bands {
  lassign $band name write_buffer read_buffer clients
  lassign [row_box $block $write_buffer] write_x1 write_y1 write_x2 write_y2
  lassign [row_box $block $read_buffer] read_x1 read_y1 read_x2 read_y2
  set field_left [expr { min($field_left, $write_x1, $read_x1) }]
  set field_right [expr { max($field_right, $write_x2, $read_x2) }]
  set field_top [expr { max($field_top, $write_y2) }]

  # mouth registers and their clock gates at the channel's east end; the channel logic itself
  # follows its macro pins
  set mouths {}
  foreach client $clients {
    lappend mouths "^u_write_select\\.mouth_${client}\\M" "^u_read_fanout\\.fill_data_${client}\\M" \
      "^u_(write_select|read_fanout)\\.u_mouth_gate_${client}\\M"
  }
  add_region $block mouth_$name \
    [list [expr { $write_x2 - $mouth_width }] [expr { $read_y2 + $halo }] $write_x2 [expr { $write_y1 - $halo }]] $mouths
}

# ports beside their pins in the west band, north to south in the order of their pins, each given a
# share of the band's height by its cell area. the safety port's crossing registers stay free, since
# they spread along their way east
set ports {
  cpu {^u_port_cpu\.}
  adas {^u_port_adas\.}
  saf {^u_port_saf\.(?!g_(read|write)\.g_cross\.)}
  cam {^u_port_cam\.}
  disp {^u_port_disp\.}
}
set port_area [dict create]
foreach inst [$block getInsts] {
  foreach {client pattern} $ports {
    if { [regexp $pattern [$inst getName]] } {
      dict incr port_area $client [expr { [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1000 }]
      break
    }
  }
}
set total_area [tcl::mathop::+ 0.0 {*}[dict values $port_area]]
set top [$core yMax]
foreach {client pattern} $ports {
  set bottom [expr { $client eq "disp" ? [$core yMin] : round($top - [$core dy] * [dict get $port_area $client] / $total_area) }]
  add_region $block port_$client \
    [list [$core xMin] $bottom [expr { $field_left - $halo }] $top] [list $pattern]
  set top $bottom
}

# register bank, BIST controller, clock muxes and reset synchronizers by the north pins
set north_bottom [expr { $field_top + $halo }]
add_region $block north_band \
  [list [expr { $field_left - $halo }] $north_bottom [$core xMax] [$core yMax]] \
  [list {^u_regs\.} {^u_bist\.} {^u_clk_mux_} {^u_(apb|core)_rst_sync\.}]

# arbiter, sequencer, select, fanout and the safety buffers east of the field, above the keep-out.
# the rows beside the keep-out and in the read rows' free slots stay open to the cells of no region
set keepout_top [expr { [$die yMin] + [ord::microns_to_dbu $::env(KEEPOUT_SIDE)] }]
add_region $block east_band \
  [list [expr { $field_right + $halo }] $keepout_top [$core xMax] $north_bottom] \
  [list {^u_arbiter\.} {^u_sequencer\.} {^u_write_select\.} {^u_read_fanout\.} {^u_flop_buffer\.}]

# the enable macros' own logic in the channel below their row, which is closed to every other cell,
# since it is the only open way along the south edge and would otherwise draw logic from the field
if { [info exists ::env(ENABLE_REGION)] } {
  set enable_boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "BLOCK" && [string match *.u_sram_mask.u_macro [$inst getName]] } {
      lappend enable_boxes [$inst getBBox]
    }
  }
  set enable_x1 [tcl::mathfunc::min {*}[lmap box $enable_boxes { $box xMin }]]
  set enable_x2 [tcl::mathfunc::max {*}[lmap box $enable_boxes { $box xMax }]]
  set enable_y1 [tcl::mathfunc::min {*}[lmap box $enable_boxes { $box yMin }]]
  add_region $block enable_channel [list $enable_x1 [$core yMin] $enable_x2 [expr { $enable_y1 - $halo }]] \
    $::env(ENABLE_REGION)
}

# the buffers that FACING_REGIONS lists keep their logic in the channel that their pins face, west
# of the mouth, one region for each channel, where an open channel nearer their ports would otherwise
# draw that logic away from its pins
if { [info exists ::env(FACING_REGIONS)] } {
  set channels [dict create]
  foreach buffer $::env(FACING_REGIONS) {
    lassign [row_box $block $buffer] row_x1 row_y1 row_x2 row_y2
    set up [expr { [[$block findInst $buffer.u_sram_lo.u_macro] getOrient] in {MX FS} }]
    set facing [expr { $up ? [$core yMax] : [$core yMin] }]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if { [[$inst getMaster] getType] ne "BLOCK" || [$box xMax] <= $row_x1 || [$box xMin] >= $row_x2 } {
        continue
      }
      if { $up && [$box yMin] >= $row_y2 } {
        set facing [expr { min($facing, [$box yMin]) }]
      } elseif { !$up && [$box yMax] <= $row_y1 } {
        set facing [expr { max($facing, [$box yMax]) }]
      }
    }
    set channel [expr { $up ? [list $row_y2 $facing] : [list $facing $row_y1] }]
    set box [list $row_x1 [expr { [lindex $channel 0] + $halo }] [expr { $row_x2 - $mouth_width }] \
      [expr { [lindex $channel 1] - $halo }]]
    dict lappend channels $box "^${buffer}\\."
  }
  set index 0
  dict for {box patterns} $channels {
    add_region $block channel_$index $box $patterns
    incr index
  }
}

# port buffers now rather than in global placement, so that they join their port's region. they are
# kept through the placement's buffer removal as dont_touch, which is lifted after it
set before [lmap inst [$block getInsts] { $inst getName }]
buffer_ports
foreach inst [$block getInsts] {
  if { [$inst getName] ni $before } {
    set_dont_touch [$inst getName]
  }
}

# unnamed cells follow the groups of the cells that they share nets with, over nets of a few pins.
# cells of units without a region stay free and vote for none, so the channel logic, with the capture
# registers at the macro pins, is placed by its pins rather than pulled to a port or mouth. a cell
# whose votes name a mouth and another region links the band to the write select or the read
# fanout, so it goes to the east band with them. a cell that a port votes for stays with that port,
# because a path from the port's pins has what the input budget leaves of the cycle, where one from
# the east band has the whole cycle. otherwise a tie falls to the first group by name, which held the
# gates that merge the ADAS and CPU mouths in the ADAS channel, whose corner both buses then had to round
set widest_net 16
for { set pass 1 } { $pass <= 30 } { incr pass } {
  set moves {}
  foreach inst [$block getInsts] {
    if { [$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE" } {
      continue
    }
    if { [string first . [$inst getName]] > 0 } {
      continue
    }
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $widest_net } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set group [$other_inst getGroup]
        if { $group ne "NULL" } {
          dict incr votes [$group getName]
        } elseif { [string first . [$other_inst getName]] > 0 && [[$other_inst getMaster] getType] eq "CORE" } {
          dict incr votes ""
        }
      }
    }
    if { [dict size $votes] } {
      set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $votes]]
      set winner [lindex $ranked 0]
      set regions [lsearch -all -inline -not -exact [dict keys $votes] ""]
      if { [string match mouth_* $winner] && [llength $regions] > 1 } {
        set winner east_band
      }
      set ports [lsearch -all -inline -glob $ranked port_*]
      if { [llength $ports] && ![string match port_* $winner] } {
        set winner [lindex $ports 0]
      }
      if { $winner ne "" } {
        lappend moves $inst $winner
      }
    }
  }
  foreach {inst name} $moves {
    [$block findGroup $name] addInst $inst
  }
  if { [llength $moves] == 0 } {
    break
  }
}

# fill of each region before the tree and repairs
set free_cells 0
set free_area 0.0
foreach inst [$block getInsts] {
  if { [$inst getGroup] eq "NULL" && ![$inst isFixed] && [[$inst getMaster] getType] eq "CORE" } {
    incr free_cells
    set free_area [expr { $free_area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]] }]
  }
}
foreach region [$block getRegions] {
  set region_area 0.0
  foreach box [$region getBoundaries] {
    set region_area [expr { $region_area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]] }]
  }
  set cell_area 0.0
  set group [$block findGroup [$region getName]]
  foreach inst [$group getInsts] {
    set cell_area [expr { $cell_area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]] }]
  }
  utl::info FLW 943 "region [$region getName]: [llength [$group getInsts]] cells, [format %.0f $cell_area] of [format %.0f $region_area] um2"
}
utl::info FLW 944 "outside the regions: $free_cells cells, [format %.0f $free_area] um2"
