# port budgets follow the tree, so timing is repaired here against the propagated clocks
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# mean clock arrival at the flops behind one clock mux, through the tree's buffers and gates
proc tree_arrival { mux } {
  set nets [list [[[[ord::get_db_block] findInst $mux] findITerm X] getNet]]
  set sum 0.0
  set count 0
  while { [llength $nets] } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^sg13g2_(buf|inv|slgcp)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      } elseif { [string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "CLK" } {
        set sum [expr { $sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise] }]
        incr count
      }
    }
  }
  set start [get_property [get_pins $mux/X] arrival_max_rise]
  return [expr { $sum / $count - $start }]
}

# in test the register bus tree runs on scan_clk0 beside group 0, whose tree below its mux is deeper.
# delay cells on the scan clock input of the register bus mux make up the difference there, so that
# hold and port skew in shift and capture see one tree; the functional input is left as it is
set_case_analysis 0 [get_ports test_mode]
set difference [expr { [tree_arrival u_clk_mux_g0.u_cell] - [tree_arrival u_clk_mux_apb.u_cell] }]
unset_case_analysis [get_ports test_mode]
set delay_cells [expr { max(0, round($difference / 0.6)) }]
utl::info FLW 941 "register bus tree [format %.3f $difference] ns ahead of group 0 below the muxes, $delay_cells delay cells on its scan clock"
for { set i 0 } { $i < $delay_cells } { incr i } {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins u_clk_mux_apb.u_cell/A1] \
    -buffer_name scan_clk_apb_delay -net_name scan_clk_apb_delayed
}
if { $delay_cells } {
  set_dont_touch [get_cells scan_clk_apb_delay*]
}

repair_timing_helper
detailed_placement
