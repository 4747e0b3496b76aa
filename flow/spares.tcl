# spare cells for changes in the metal layers alone, placed and fixed before global placement
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [ord::microns_to_dbu 5.0]
set tie_fanout 8
set tie_master [$db findMaster sg13g2_tielo]

# cluster contents: function, cell and count. a full cluster holds the change that every register must
# have within the ECO distance, a light one a few gates and diodes between full ones
set full {
  sdfrbpq {sg13g2_sdfrbpq_1 3}
  slgcp {sg13g2_slgcp_1 1}
  mux2 {sg13g2_mux2_1 1}
  a21oi {sg13g2_a21oi_1 2}
  o21ai {sg13g2_o21ai_1 2}
  nand3 {sg13g2_nand3_1 2}
  nor3 {sg13g2_nor3_1 2}
  nand2 {sg13g2_nand2_1 5}
  nor2 {sg13g2_nor2_1 5}
  and2 {sg13g2_and2_1 3}
  or2 {sg13g2_or2_1 2}
  inv {sg13g2_inv_1 1}
  buf {sg13g2_buf_2 1}
  diode {sg13g2_antennanp 2}
}
set light {
  nand2 {sg13g2_nand2_1 2}
  nor2 {sg13g2_nor2_1 2}
  diode {sg13g2_antennanp 2}
}
# the register bank's cluster holds the AND2s of two clamps on 16-bit fields, one on each bit, and the
# comparison of one
set register_bank {
  sdfrbpq {sg13g2_sdfrbpq_1 3}
  slgcp {sg13g2_slgcp_1 1}
  mux2 {sg13g2_mux2_1 1}
  a21oi {sg13g2_a21oi_1 1}
  o21ai {sg13g2_o21ai_1 1}
  nand3 {sg13g2_nand3_1 1}
  nor3 {sg13g2_nor3_1 4}
  nand2 {sg13g2_nand2_1 2}
  nor2 {sg13g2_nor2_1 2}
  and2 {sg13g2_and2_1 34}
  or2 {sg13g2_or2_1 1}
  inv {sg13g2_inv_1 1}
  buf {sg13g2_buf_2 3}
  diode {sg13g2_antennanp 2}
}

proc bounds { boxes } {
  return [list [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] \
    [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]]
}

# macro rows by buffer, each the row of its low word; enable macros in a row of their own by themselves
set rows_of [dict create]
set enable_row {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set box [$inst getBBox]
    set buffer [lindex [split [$inst getName] .] 0]
    set low [$block findInst $buffer.u_sram_lo.u_macro]
    if { [$box yMin] == [[$low getBBox] yMin] } {
      dict lappend rows_of $buffer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend enable_row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach buffer [dict keys $rows_of] {
  dict set rows_of $buffer [bounds [dict get $rows_of $buffer]]
}
lassign [bounds [dict values $rows_of]] field_left field_bottom field_right field_top
set keepout_top [expr { [$die yMin] + [ord::microns_to_dbu $::env(KEEPOUT_SIDE)] }]

# regions: name, box, and each cluster's place along the centre line of the longer side, as a fraction
# of its length, with its contents
set regions {}
# the northern west cluster stands between the CPU port's registers at the band's north end and the
# CPU channel's west end, which no channel cluster reaches
lappend regions [list west [list [$core xMin] [$core yMin] [expr { $field_left - $halo }] [$core yMax]] \
  [list 0.13 $full 0.375 $full 0.625 $full 0.8675 $full]]
lappend regions [list north [list [expr { $field_left - $halo }] [expr { $field_top + $halo }] [$core xMax] [$core yMax]] \
  [list 0.125 $light 0.375 $full 0.525 $light 0.675 $register_bank 0.875 $full]]
lappend regions [list east [list [expr { $field_right + $halo }] $keepout_top [$core xMax] [expr { $field_top + $halo }]] \
  [list 0.13 $full 0.315 $light 0.5 $full 0.685 $light 0.87 $full]]
set channel [list [expr { 1.0 / 6 }] $full [expr { 2.0 / 6 }] $light 0.5 $full [expr { 4.0 / 6 }] $light [expr { 5.0 / 6 }] $full]
foreach {name write_row read_row slot} {cpu u_wbuf_cpu u_rbuf_cpu {} adas u_wbuf_adas u_rbuf_adas full cam u_wbuf_cam u_rbuf_disp light} {
  foreach buffer [list $write_row $read_row] {
    if { ![dict exists $rows_of $buffer] } {
      utl::error FLW 1001 "no macros under $buffer"
    }
  }
  lassign [dict get $rows_of $write_row] write_x1 write_y1 write_x2 write_y2
  lassign [dict get $rows_of $read_row] read_x1 read_y1 read_x2 read_y2
  lappend regions [list $name [list $field_left [expr { $read_y2 + $halo }] $field_right [expr { $write_y1 - $halo }]] $channel]
  # the read row's free slot, where the write row holds its third macro. the CPU row's slot holds no register
  if { $slot ne "" && $field_right - $read_x2 > 4 * $halo } {
    lappend regions [list ${name}slot [list [expr { $read_x2 + $halo }] $read_y1 $field_right $read_y2] [list 0.5 [set $slot]]]
  }
}

# a floorplan of another outline can give each cluster's kind and centre in um instead, as the
# specification's plan for it lists them
if { [info exists ::env(SPARE_CLUSTERS)] } {
  set regions {}
  set counts [dict create]
  foreach {kind x y} $::env(SPARE_CLUSTERS) {
    set index [expr { [dict exists $counts $kind] ? [dict get $counts $kind] : 0 }]
    dict set counts $kind [expr { $index + 1 }]
    set point [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
    set contents [expr { $kind eq "bank" ? $register_bank : [set $kind] }]
    lappend regions [list $kind$index [concat $point $point] [list 0.5 $contents]]
  }
}

# standard-cell rows by their bottom edge
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set bottoms [lsort -integer [dict keys $pieces]]

proc piece_at { pieces bottom x1 x2 } {
  foreach piece [dict get $pieces $bottom] {
    lassign $piece left right orientation
    if { $x1 >= $left && $x2 <= $right } {
      return $piece
    }
  }
  return {}
}

# cells already placed (port buffers, macros) that a cluster must not cover
set taken {}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps { box boxes } {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other ox1 oy1 ox2 oy2
    if { $x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2 } {
      return 1
    }
  }
  return 0
}

# each cell of a cluster with its place, its groups packed into rows from the given first row, or
# nothing where a row is missing or a cell would cover a placed cell or blockage
proc cluster_places { packed first left row_width bottoms pieces site_width taken } {
  if { $first < 0 } {
    return {}
  }
  set places {}
  set row $first
  set x 0
  foreach group $packed {
    set group_width [tcl::mathop::+ {*}[lmap inst $group { [$inst getMaster] getWidth }]]
    if { $x > 0 && $x + $group_width > $row_width } {
      incr row
      set x 0
    }
    if { $row >= [llength $bottoms] } {
      return {}
    }
    set bottom [lindex $bottoms $row]
    set piece [piece_at $pieces $bottom $left [expr { $left + $row_width }]]
    if { $piece eq "" } {
      return {}
    }
    lassign $piece piece_left piece_right orientation
    foreach inst $group {
      set master [$inst getMaster]
      set place_x [expr { $piece_left + (($left + $x - $piece_left + $site_width - 1) / $site_width) * $site_width }]
      if { [overlaps [list $place_x $bottom [expr { $place_x + [$master getWidth] }] [expr { $bottom + [$master getHeight] }]] $taken] } {
        return {}
      }
      lappend places $inst $place_x $bottom $orientation
      incr x [$master getWidth]
    }
  }
  return $places
}

# one cluster: its cells in tie groups of at most tie_fanout input pins, the tie in the middle of its
# group, the groups packed into rows
set spare_count 0
set spare_area 0.0
set clusters 0
foreach region $regions {
  lassign $region region_name region_box places
  lassign $region_box x1 y1 x2 y2
  set count [expr { [llength $places] / 2 }]
  set index 0
  foreach {fraction contents} $places {
    set cluster $region_name[expr { $count > 1 ? $index : "" }]
    incr index
    if { $x2 - $x1 >= $y2 - $y1 } {
      set center_x [expr { round($x1 + ($x2 - $x1) * $fraction) }]
      set center_y [expr { ($y1 + $y2) / 2 }]
    } else {
      set center_x [expr { ($x1 + $x2) / 2 }]
      set center_y [expr { round($y1 + ($y2 - $y1) * $fraction) }]
    }

    # cells, and their tie groups filled largest first
    set cells {}
    dict for {function item} $contents {
      lassign $item cell number
      set master [$db findMaster $cell]
      if { $master eq "NULL" } {
        utl::error FLW 1002 "no cell $cell"
      }
      for { set n 0 } { $n < $number } { incr n } {
        set inst [odb::dbInst_create $block $master spare_${cluster}_${function}_$n]
        set inputs 0
        if { $function ne "diode" } {
          foreach iterm [$inst getITerms] {
            incr inputs [$iterm isInputSignal]
          }
        }
        lappend cells [list $inst $inputs]
      }
    }
    set groups {}
    set loads {}
    foreach item [lsort -integer -decreasing -index 1 $cells] {
      lassign $item inst inputs
      set chosen -1
      for { set g 0 } { $g < [llength $groups] } { incr g } {
        if { [lindex $loads $g] + $inputs <= $tie_fanout } {
          set chosen $g
          break
        }
      }
      if { $chosen < 0 } {
        lappend groups {}
        lappend loads 0
        set chosen [expr { [llength $groups] - 1 }]
      }
      lset groups $chosen [concat [lindex $groups $chosen] $inst]
      lset loads $chosen [expr { [lindex $loads $chosen] + $inputs }]
    }
    set ties 0
    set packed {}
    foreach group $groups {
      set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tielo_$ties]
      set net [odb::dbNet_create $block spare_${cluster}_tielo_${ties}_net]
      [$tie findITerm L_LO] connect $net
      foreach inst $group {
        if { [string match *_diode_* [$inst getName]] } {
          continue
        }
        foreach iterm [$inst getITerms] {
          if { [$iterm isInputSignal] } {
            $iterm connect $net
          }
        }
      }
      $net setDoNotTouch 1
      set middle [expr { [llength $group] / 2 }]
      lappend packed [linsert $group $middle $tie]
      incr ties
    }

    # rows: three, or four for a longer cluster, centred on the cluster's place
    set width 0
    foreach group $packed {
      foreach inst $group {
        incr width [[$inst getMaster] getWidth]
      }
    }
    set row_count [expr { $width > 100 * $row_height ? 4 : 3 }]
    set row_width [expr { $width / $row_count + 20 * $site_width }]
    set first [lsearch -integer -bisect $bottoms [expr { $center_y - $row_count * $row_height / 2 }]]
    set first [expr { max($first, 0) }]
    set left [expr { $center_x - $row_width / 2 }]

    # the rows nearest the place first; where a macro row or a placed cell is in the way, the next rows
    # above and below it
    set places {}
    foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12} {
      set places [cluster_places $packed [expr { $first + $shift }] $left $row_width $bottoms $pieces $site_width $taken]
      if { $places ne "" } {
        break
      }
    }
    if { $places eq "" } {
      utl::error FLW 1003 "cluster $cluster: no free rows across its width near [ord::dbu_to_microns $center_x] [ord::dbu_to_microns $center_y] um"
    }
    set placed {}
    foreach {inst place_x bottom orientation} $places {
      $inst setOrient $orientation
      $inst setLocation $place_x $bottom
      $inst setPlacementStatus FIRM
      set box [$inst getBBox]
      lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      # the sequential spares stay free of dont_touch, which stops the tree builder on a register
      if { ![regexp {_(sdfrbpq|slgcp)_} [$inst getName]] } {
        $inst setDoNotTouch 1
      }
      incr spare_count
      set spare_area [expr { $spare_area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]] }]
    }
    lappend taken {*}$placed
    lassign [bounds $placed] box_x1 box_y1 box_x2 box_y2
    utl::info FLW 1005 "cluster $cluster: [llength [concat {*}$packed]] cells, $ties ties, [format %.1f [ord::dbu_to_microns $box_x1]] [format %.1f [ord::dbu_to_microns $box_y1]] to [format %.1f [ord::dbu_to_microns $box_x2]] [format %.1f [ord::dbu_to_microns $box_y2]] um"
    incr clusters
  }
}
global_connect
utl::info FLW 1006 "$spare_count spare cells in $clusters clusters, ties and diodes included, [format %.1f $spare_area] um2"
