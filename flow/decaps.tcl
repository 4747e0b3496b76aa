# decoupling cells in the free row space, before detailed routing. placed at the finishing stage
# beside routed wires they broke M1.b; placed here the router sees them and routes clean.
# the cells are LOCKED, because remove_fillers, which the ECO runs, takes every spacer cell that is
# not, decaps included. locked cells also stay where they are in the ECO's legalization, so room is
# kept free for its delay cells and resized drivers: beside every end that meets hold by little,
# along every macro's pin edge, and a share of every gap
set block [ord::get_db_block]
set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# capacitance of each cell in fF, from the kit's transistor models at 1.2 V, typical
set decap_cells {sg13g2_decap_8 35.5 sg13g2_decap_4 17.9}
set masters [dict create]
foreach {name capacitance} $decap_cells {
  set master [$db findMaster $name]
  dict set masters $name [list $master [expr { [$master getWidth] / $site_width }] $capacitance]
}
set smallest [lindex [dict get $masters sg13g2_decap_4] 1]

# room for the ECO
# its hold repair pads ends under 50 ps of slack (60 from a port), macro inputs among them. ends that
# the flow left under 0.15 ns at the fast corner get a free square of 20 um around their register,
# and each macro a free strip 15 um deep along its pin edge. elsewhere a decap takes at most 60% of
# a gap, so that a resized cell or a delay cell finds a site close by
set hold_room [ord::microns_to_dbu 10.0]
set pin_room [ord::microns_to_dbu 15.0]
set hold_limit 0.15
set gap_share 0.6

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set keep_free {}
set tight_ends 0
foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $hold_limit -group_path_count 100000 -endpoint_path_count 1] {
  set pin_name [get_full_name [get_property $path_end endpoint]]
  set slash [string last / $pin_name]
  if { $slash < 0 } {
    continue
  }
  set inst [$block findInst [string range $pin_name 0 [expr { $slash - 1 }]]]
  if { $inst eq "NULL" || [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  lassign [$inst getLocation] x y
  lappend keep_free [list [expr { $x - $hold_room }] [expr { $y - $hold_room }] \
    [expr { $x + $hold_room }] [expr { $y + $hold_room }]]
  incr tight_ends
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set pin_y 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      incr pin_y [[$iterm getBBox] yMin]
      incr pins
    }
  }
  if { $pins && $pin_y / $pins > ([$box yMin] + [$box yMax]) / 2 } {
    lappend keep_free [list [$box xMin] [$box yMax] [$box xMax] [expr { [$box yMax] + $pin_room }]]
  } else {
    lappend keep_free [list [$box xMin] [expr { [$box yMin] - $pin_room }] [$box xMax] [$box yMin]]
  }
}
utl::info FLW 971 "$tight_ends ends under $hold_limit ns of hold slack keep room for the ECO"

# used spans of each row height, by the row's lower edge
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set row_bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]
set used [dict create]
proc mark_used { box } {
  upvar used used row_bottom row_bottom row_height row_height
  lassign $box x1 y1 x2 y2
  set first [expr { max(0, ($y1 - $row_bottom) / $row_height) }]
  set last [expr { ($y2 - $row_bottom - 1) / $row_height }]
  for { set k $first } { $k <= $last } { incr k } {
    dict lappend used [expr { $row_bottom + $k * $row_height }] [list $x1 $x2]
  }
}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    set box [$inst getBBox]
    mark_used [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  mark_used [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach box $keep_free {
  mark_used $box
}

# each free gap gets its share in decap_8 and a decap_4, centred
set placed [dict create sg13g2_decap_8 0 sg13g2_decap_4 0]
set index 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set origin [$row_box xMin]
  set end [$row_box xMax]
  set spans [list [list $end $end]]
  if { [dict exists $used [$row_box yMin]] } {
    set spans [lsort -integer -index 0 [concat [dict get $used [$row_box yMin]] $spans]]
  }
  set x $origin
  foreach span $spans {
    lassign $span left right
    set first [expr { ($x - $origin + $site_width - 1) / $site_width }]
    set last [expr { (min($left, $end) - $origin) / $site_width }]
    set sites [expr { int(($last - $first) * $gap_share) }]
    if { $sites >= $smallest } {
      set site [expr { $first + ($last - $first - $sites) / 2 }]
      foreach name {sg13g2_decap_8 sg13g2_decap_4} {
        lassign [dict get $masters $name] master width
        while { $sites >= $width } {
          set inst [odb::dbInst_create $block $master decap_$index]
          $inst setOrient [$row getOrient]
          $inst setLocation [expr { $origin + $site * $site_width }] [$row_box yMin]
          $inst setPlacementStatus LOCKED
          incr index
          incr site $width
          incr sites -$width
          dict incr placed $name
        }
      }
    }
    set x [expr { max($x, $right) }]
    if { $x >= $end } {
      break
    }
  }
}
global_connect

# free row space before and after, for the record
set row_area 0
foreach row [$block getRows] {
  incr row_area [expr { [[$row getBBox] dx] * [[$row getBBox] dy] / 1000 }]
}
set cell_area 0
set decap_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / 1000 }]
  if { [string match sg13g2_decap* [$master getName]] } {
    incr decap_area $area
  } elseif { [$master getType] ne "BLOCK" } {
    incr cell_area $area
  }
}
set scale [expr { 1000.0 / ([$block getDbUnitsPerMicron] ** 2) }]
utl::info FLW 973 "rows [format %.0f [expr { $row_area * $scale }]] um2, cells [format %.0f [expr { $cell_area * $scale }]], decaps [format %.0f [expr { $decap_area * $scale }]], free [format %.0f [expr { ($row_area - $cell_area - $decap_area) * $scale }]]"

set total 0.0
foreach {name capacitance} $decap_cells {
  set total [expr { $total + [dict get $placed $name] * $capacitance }]
}
utl::info FLW 972 "[dict get $placed sg13g2_decap_8] sg13g2_decap_8 and [dict get $placed sg13g2_decap_4] sg13g2_decap_4, [format %.1f [expr { $total / 1000.0 }]] pF"
