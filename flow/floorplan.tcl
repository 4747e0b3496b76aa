proc um { value } {
  return [ord::microns_to_dbu $value]
}

proc snap { value pitch origin } {
  return [expr { $origin + round(($value - $origin) / $pitch) * $pitch }]
}

# ports whose name without the bit index matches, bus bits in index order
proc ports_like { pattern } {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set index -1
    regexp {\[(\d+)\]$} $name -> index
    set base [regsub {\[\d+\]$} $name {}]
    if { [string match $pattern $base] } {
      lappend bits [list $base $index $name]
    }
  }
  return [lmap bit [lsort -index 1 -integer [lsort -index 0 $bits]] { lindex $bit 2 }]
}

# pins spread evenly between two points of one die edge, in the order given
proc place_side { side names from to } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $names]
  set step [expr { ($to - $from) / max($count - 1, 1) }]
  set position $from
  foreach name $names {
    switch $side {
      west  { set xy [list [ord::dbu_to_microns [$die xMin]] $position]; set layer Metal3; set size {0.8 0.2} }
      east  { set xy [list [ord::dbu_to_microns [$die xMax]] $position]; set layer Metal3; set size {0.8 0.2} }
      north { set xy [list $position [ord::dbu_to_microns [$die yMax]]]; set layer Metal2; set size {0.2 0.8} }
    }
    place_pin -pin_name $name -layer $layer -location $xy -pin_size $size -force_to_die_boundary
    set position [expr { $position + $step }]
  }
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width 0.48
set row_height 3.78

# macro rows north to south, each as orientation, gap below, spacing and its macros west to east.
# a write row's pins face down (R0) and a read row's face up (MX)
set rows {}
foreach {orientation gap spacing names} $::env(MACRO_ROWS) {
  set insts {}
  foreach name [split $names ,] {
    set inst [$block findInst $name.u_macro]
    if { $inst eq "NULL" } {
      utl::error FLW 901 "no macro $name.u_macro"
    }
    lappend insts $inst
  }
  lappend rows [list $orientation $gap $spacing $insts]
}

proc macro_width { insts } {
  return [tcl::mathop::+ 0.0 {*}[lmap inst $insts { ord::dbu_to_microns [[$inst getMaster] getWidth] }]]
}

set west_band $::env(WEST_BAND)
set north_band $::env(NORTH_BAND)
set halo 5.0
set field_left [snap [expr { $core_left + $west_band }] $site_width $core_left]

# column gaps of at least 30 um in the widest row, widened so that it spans a whole number of
# TopMetal1 strap pitches (75.6 um). a strap then runs along each edge of the field over the halo,
# where there are no rails to stack vias onto, and the field's edges keep all their upright tracks
set strap_pitch 75.6
set widest 0.0
foreach row $rows {
  set insts [lindex $row 3]
  set span [expr { [macro_width $insts] + 30.0 * ([llength $insts] - 1) }]
  if { $span > $widest } {
    set widest $span
    set widest_insts $insts
  }
}
set field_width [expr { ceil($widest / $strap_pitch) * $strap_pitch }]
set column_gap [expr { ($field_width - [macro_width $widest_insts]) / ([llength $widest_insts] - 1) }]
set row_top [expr { $core_top - $north_band }]
set field_right $field_left

foreach row $rows {
  lassign $row orientation gap spacing insts
  set gap_here $column_gap
  if { $spacing eq "spread" } {
    set gap_here [expr { ($field_width - [macro_width $insts]) / ([llength $insts] - 1) }]
  }
  set height [ord::dbu_to_microns [[[lindex $insts 0] getMaster] getHeight]]
  set y [snap [expr { $row_top - $height }] $row_height $core_bottom]
  set x $field_left
  foreach inst $insts {
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set x [snap [expr { $x + $width + $gap_here }] $site_width $core_left]
  }
  set row_right [expr { $x - $gap_here }]
  set field_right [expr { max($field_right, $row_right) }]

  # the halo joins the row into one blockage, column gaps included
  odb::dbBlockage_create $block [um [expr { $field_left - $halo }]] [um [expr { $y - $halo }]] \
    [um [expr { $row_right + $halo }]] [um [expr { $y + $height + $halo }]]

  # a gap between two rows' backs that is wider than their halos is blocked too, since cells in it
  # could reach their nets only along it
  if { [info exists back_gap_above] && $back_gap_above - $y - $height > 2 * $halo } {
    odb::dbBlockage_create $block [um [expr { $field_left - $halo }]] [um [expr { $y + $height + $halo }]] \
      [um [expr { $field_right + $halo }]] [um [expr { $back_gap_above - $halo }]]
  }
  unset -nocomplain back_gap_above
  if { $gap < 50.0 } {
    set back_gap_above $y
  }
  set row_top [expr { $y - $gap }]
}
utl::info FLW 902 "macro field x [format %.2f $field_left] to [format %.2f $field_right], lowest row at [format %.2f $y]"

# southeast keep-out: no cells and no wires on any layer
set keepout_side $::env(KEEPOUT_SIDE)
set keepout [list [expr { [ord::dbu_to_microns [$die xMax]] - $keepout_side }] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [expr { [ord::dbu_to_microns [$die yMin]] + $keepout_side }]]
lassign [lmap value $keepout { um $value }] keepout_x1 keepout_y1 keepout_x2 keepout_y2
odb::dbBlockage_create $block $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
foreach layer [$tech getLayers] {
  if { [$layer getType] in { ROUTING CUT } } {
    odb::dbObstruction_create $block $layer $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
  }
}

# rows stop at the macro rows' halos and at the keep-out, so that no rail is left unfed or enters it
foreach row [$block getRows] {
  set box [$row getBBox]
  set cuts {}
  foreach blockage [$block getBlockages] {
    set cut [$blockage getBBox]
    if { [$cut yMin] < [$box yMax] && [$cut yMax] > [$box yMin] && [$cut xMin] < [$box xMax] && [$cut xMax] > [$box xMin] } {
      lappend cuts [list [$cut xMin] [$cut xMax]]
    }
  }
  if { $cuts eq "" } {
    continue
  }
  set site [$row getSite]
  set pitch [$site getWidth]
  set name [$row getName]
  lassign [$row getOrigin] start y
  set orientation [$row getOrient]
  set end [$box xMax]
  odb::dbRow_destroy $row
  set piece 0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_start cut_end
    set sites [expr { ($cut_start - $start) / $pitch }]
    if { $sites >= 10 } {
      odb::dbRow_create $block ${name}_$piece $site $start $y $orientation HORIZONTAL $sites $pitch
      incr piece
    }
    set start [expr { max($start, [$box xMin] + int(ceil(double($cut_end - [$box xMin]) / $pitch)) * $pitch) }]
  }
  set sites [expr { ($end - $start) / $pitch }]
  if { $sites >= 10 } {
    odb::dbRow_create $block ${name}_$piece $site $start $y $orientation HORIZONTAL $sites $pitch
  }
}

# clients west, north to south as their ports stand in the west band
set west_pins {}
foreach client { cpu adas saf cam disp } {
  foreach pattern { req_valid req_ready req_write req_addr wdata_valid wdata_ready wlast wstrb wdata \
                    rdata_valid rdata_ready rlast rdata } {
    lappend west_pins {*}[ports_like ${client}_$pattern]
  }
}
place_side west [lreverse $west_pins] [expr { $core_bottom + 20 }] [expr { $core_top - 20 }]

# DFI east, above the keep-out: commands north, then write data, read data nearest the south band
set east_pins {}
foreach pattern { dfi_init* dfi_cke* dfi_cs_n* dfi_ras_n* dfi_cas_n* dfi_we_n* dfi_bank* dfi_address* dfi_odt* \
                  dfi_wrdata_en* dfi_wrdata_mask dfi_wrdata dfi_rddata_en* dfi_rddata_valid dfi_rddata } {
  lappend east_pins {*}[ports_like $pattern]
}
place_side east [lreverse $east_pins] [expr { $core_bottom + $keepout_side + 20 }] [expr { $core_top - 20 }]

# APB, clocks and test north, clocks in the middle
set north_pins {}
foreach pattern { apb_p* scan_in clk rst_n test_mode scan_en scan_clk* scan_out } {
  foreach name [ports_like $pattern] {
    if { $name ni $north_pins } {
      lappend north_pins $name
    }
  }
}
place_side north $north_pins [expr { $core_left + 0.2 * ($core_right - $core_left) }] \
  [expr { $core_left + 0.8 * ($core_right - $core_left) }]

set unplaced {}
foreach bterm [$block getBTerms] {
  set pin [lindex [$bterm getBPins] 0]
  if { $pin eq "" || [$pin getPlacementStatus] ni {PLACED FIXED LOCKED FIRM} } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] } {
  utl::error FLW 903 "ports without a side: [lrange $unplaced 0 9]"
}

source [file join $::env(FLOW_DIR) regions.tcl]
