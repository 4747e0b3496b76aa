# six TopMetal1 pins a rail: the ends of the three straps nearest a sixth, a half and five sixths of the width
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_metal [$tech findLayer TopMetal1]
set die [$block getDieArea]
set pin_depth [ord::microns_to_dbu 10.0]

# no rail stacks under the straps along the field's edges. the floorplan puts these straps over the
# halo, but the channels' rows pass under them, and their stacks there close Metal2 to Metal5 tracks at
# both ends of every channel, where the buses enter. the channels' rails are fed by the other straps
set field [list [$die xMax] [$die yMax] [$die xMin] [$die yMin]]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set box [$inst getBBox]
    set field [list [expr { min([lindex $field 0], [$box xMin]) }] [expr { min([lindex $field 1], [$box yMin]) }] \
      [expr { max([lindex $field 2], [$box xMax]) }] [expr { max([lindex $field 3], [$box yMax]) }]]
  }
}
lassign $field field_x1 field_y1 field_x2 field_y2
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set edge_straps {}
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      if { [$box getTechLayer] eq $top_metal && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax] } {
        foreach edge [list $field_x1 $field_x2] {
          if { [$box xMin] <= $edge && [$box xMax] >= $edge } {
            lappend edge_straps [list [$box xMin] [$box xMax]]
          }
        }
      } elseif { [[$box getTechLayer] getName] eq "Metal1" } {
        lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] || [$box yMin] < $field_y1 || [$box yMax] > $field_y2 } {
        continue
      }
      set on_edge 0
      foreach strap $edge_straps {
        if { [$box xMin] >= [lindex $strap 0] && [$box xMax] <= [lindex $strap 1] } {
          set on_edge 1
        }
      }
      if { !$on_edge } {
        continue
      }
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      foreach rail $rails {
        lassign $rail rail_x1 rail_y1 rail_x2 rail_y2
        if { $y >= $rail_y1 && $y <= $rail_y2 && $rail_x1 < [$box xMax] && $rail_x2 > [$box xMin] } {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
utl::info FLW 961 "$removed vias of rail stacks removed under the field's edge straps"

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] eq $top_metal && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax] } {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
  # pdngen pins every strap end at the edge: those go
  set bterm [$block findBTerm $net_name]
  if { $bterm eq "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach share {0.1667 0.5 0.8333} {
    set target [expr { [$die xMin] + $share * [$die dx] }]
    set nearest [lindex [lsort -real -index 0 [lmap strap $straps { list [expr { abs(([lindex $strap 0] + [lindex $strap 1]) / 2.0 - $target) }] {*}$strap }]] 0]
    lassign $nearest distance x1 x2
    foreach {y1 y2} [list [$die yMin] [expr { [$die yMin] + $pin_depth }] [expr { [$die yMax] - $pin_depth }] [$die yMax]] {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $top_metal $x1 $y1 $x2 $y2
      $bpin setPlacementStatus FIRM
    }
  }
}
