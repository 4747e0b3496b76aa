# six TopMetal1 pins a rail: the ends of the three straps nearest a sixth, a half and five sixths of the width
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_metal [$tech findLayer TopMetal1]
set die [$block getDieArea]
set pin_depth [ord::microns_to_dbu 10.0]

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
