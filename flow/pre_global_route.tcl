# every north-south wire of the macro field runs on Metal2 and Metal4 through the column gaps, which
# hold no cells and so need no tracks kept back for pin access. the layers' cuts therefore apply
# everywhere but in the columns that hold the gaps, widened by a routing cell on either side, since
# a cell that straddles a macro edge has lost part of its tracks to the macro already
set block [ord::get_db_block]
set die [$block getDieArea]
set margin [ord::microns_to_dbu 10.0]
set gaps {}
set rows [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
dict for {bottom macros} $rows {
  set macros [lsort -integer -index 0 $macros]
  foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
    lappend gaps [list [expr { [lindex $left 1] - $margin }] [expr { [lindex $right 0] + $margin }]]
  }
}

set columns {}
set x [$die xMin]
foreach gap [lsort -integer -index 0 $gaps] {
  lassign $gap gap_left gap_right
  if { $gap_left > $x } {
    lappend columns [list $x $gap_left]
  }
  set x [expr { max($x, $gap_right) }]
}
lappend columns [list $x [$die xMax]]

foreach {layer cut} {Metal2 0.65 Metal4 0.15} {
  set_global_routing_layer_adjustment $layer 0.0
  foreach column $columns {
    lassign $column left right
    set region [lmap value [list $left [$die yMin] $right [$die yMax]] { ord::dbu_to_microns $value }]
    set_global_routing_region_adjustment $region -layer $layer -adjustment $cut
  }
}

utl::info FLW 951 "[llength $gaps] column gaps"
