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
