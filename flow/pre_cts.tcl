# the clock muxes stay beside the clock ports, where placement put them; the tree builder would
# otherwise move them into the field and copy them, which deepened the tree by 0.4 ns
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match u_clk_mux_* [$inst getName]] } {
    $inst setPlacementStatus LOCKED
  }
}
