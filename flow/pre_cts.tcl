# the clock muxes stay beside the clock ports, where placement put them; the tree builder would
# otherwise move them into the field and copy them, which deepened the tree by 0.4 ns
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match u_clk_mux_* [$inst getName]] } {
    $inst setPlacementStatus LOCKED
  }
}

# clock slew limit, by which the tree builder sizes each buffer for its load. 0.19 ns at the slow
# corner, about 0.12 ns at the typical one, lets an sg13g2_buf_2 drive a leaf of eight flip-flops.
# with the library's own limit most leaves were sg13g2_buf_4, at nearly twice the internal power
set_max_transition 0.19 -clock_path [all_clocks]

# a clock gate whose registers stand both in a field channel and in the enable channel, across macro
# rows, gets a copy beside the enable channel's registers, with the same clock, enable and test
# enable, so that no gated clock branch crosses the rows. the enable, a data net, is buffered instead
if { [info exists ::env(ENABLE_REGION)] } {
  set block [ord::get_db_block]
  set gates [dict create]
  foreach inst [$block getInsts] {
    if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
      continue
    }
    set matched 0
    foreach pattern $::env(ENABLE_REGION) {
      if { [regexp $pattern [$inst getName]] } {
        set matched 1
        break
      }
    }
    set net [[$inst findITerm CLK] getNet]
    if { !$matched || $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]] } {
        dict lappend gates [[$iterm getInst] getName] [$inst findITerm CLK]
      }
    }
  }
  dict for {name sinks} $gates {
    set gate [$block findInst $name]
    set gated [[$gate findITerm GCLK] getNet]
    set registers [expr { [llength [$gated getITerms]] - 1 }]
    if { $registers == [llength $sinks] } {
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] ${name}_enable_channel]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_enable_channel_gclk]
    [$copy findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach sink $sinks {
      $sink disconnect
      $sink connect $net
      lassign [$sink getAvgXY] found sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $copy setLocation [expr { $x / [llength $sinks] }] [expr { $y / [llength $sinks] }]
    $copy setPlacementStatus PLACED
    utl::info FLW 989 "$name copied into the enable channel for [llength $sinks] of its $registers registers"
  }
  detailed_placement
}
