set layout $::env(LAYOUT)
set out $::env(OUT)
set limit_pct 1.6
set supply 1.08
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
file mkdir $out

proc fail {message} {
  puts "CHECK FAIL $message"
  exit 1
}

# slow corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $sram/lef/$macro.lef }
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros { read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib }
read_def $layout/6_final.def
read_sdc $::env(SHIFT_SDC)
read_spef $layout/6_final.spef

# shift load: half the scan cells' outputs toggle each 20 ns cycle, clocks at their own rate
# flip-flops and lockup latches: clock gates are no registers here, so they keep their clock activity
set scan_cells [get_cells -quiet -filter "ref_name !~ RM_*" [all_registers -cells]]
if {[llength $scan_cells] == 0} { fail "no scan cells found" }
set scan_outputs [get_pins -of_objects $scan_cells -filter "direction == output"]
set_power_activity -input -activity 0.0
# the activity model reads no case analysis and gives constants a duty of 0.5, which let half the
# macro clock edges count as accesses and halved the clock muxes' output activity. the mode's
# static inputs and the tie cells are set to their levels instead
set_power_activity -input_ports [get_ports {test_mode scan_en}] -activity 0.0 -duty 1.0
foreach {pattern level} {sg13g2_tielo* 0.0 sg13g2_tiehi* 1.0} {
  set ties [get_cells -quiet -filter "ref_name =~ $pattern" *]
  if {[llength $ties]} {
    set_power_activity -pins [get_pins -of_objects $ties -filter "direction == output"] -activity 0.0 -duty $level
  }
}
set_power_activity -input_ports [get_ports scan_in*] -activity 0.5
set_power_activity -pins $scan_outputs -activity 0.5
puts "scan cells: [llength $scan_cells] with [llength $scan_outputs] outputs at 0.5"

report_power
set total_mw [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] * 1e3}]
if {!($total_mw > 0.0)} { fail "no power computed" }

# each group's share: the cells of its clock tree from the clock mux, with the registers, clock
# gates, lockup latches and macros that it clocks. the APB tree shifts on scan_clk0 and counts with
# group 0. the logic between registers is left to no group, since its toggles follow several groups' edges
set block [ord::get_db_block]
set group_of [dict create]
foreach {mux group} {u_clk_mux_g0.u_cell g0 u_clk_mux_apb.u_cell g0 u_clk_mux_g1.u_cell g1 u_clk_mux_g2.u_cell g2 u_clk_mux_g3.u_cell g3} {
  set inst [$block findInst $mux]
  if {$inst eq "NULL"} { fail "no clock mux $mux" }
  dict set group_of $mux $group
  set nets [list [[$inst findITerm X] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $group_of [$sink getName]]} { continue }
      dict set group_of [$sink getName] $group
      set master [[$sink getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master] || ([string match sg13g2_slgcp* $master] && $pin eq "CLK")} {
        foreach output [$sink getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
}
set shares [dict create g0 0.0 g1 0.0 g2 0.0 g3 0.0 none 0.0]
set cells [dict create g0 0 g1 0 g2 0 g3 0 none 0]
set macros [dict create g0 0 g1 0 g2 0 g3 0 none 0]
set macro_shares [dict create g0 0.0 g1 0.0 g2 0.0 g3 0.0 none 0.0]
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set group [expr {[dict exists $group_of [$db_inst getName]] ? [dict get $group_of [$db_inst getName]] : "none"}]
  set power_mw [expr {[lindex [sta::instance_power $inst [sta::cmd_scene]] 3] * 1e3}]
  dict set shares $group [expr {[dict get $shares $group] + $power_mw}]
  dict incr cells $group
  if {[[$db_inst getMaster] getType] eq "BLOCK"} {
    dict incr macros $group
    dict set macro_shares $group [expr {[dict get $macro_shares $group] + $power_mw}]
  }
}
foreach group {g0 g1 g2 g3 none} {
  if {[dict get $cells $group] == 0} { fail "no cells in $group" }
  set share_mw [dict get $shares $group]
  set name [expr {$group eq "none" ? "no group" : "group $group"}]
  puts [format "%s: %.2f mW, %.1f%% of the shift power, %d cells, %d macros with %.2f mW" $name $share_mw \
    [expr {100.0 * $share_mw / $total_mw}] [dict get $cells $group] [dict get $macros $group] [dict get $macro_shares $group]]
}

# analyze_power_grid feeds each net at its block pins, which must all lie on TopMetal1
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} { fail "no block pin for $net_name" }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne "TopMetal1"} { fail "$net_name pin on $layer" }
    }
  }
  puts "$net_name: [llength [$bterm getBPins]] pins on TopMetal1"
}

# worst instance supply pin, from each rail's voltage file
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set drops {}
foreach {net_name voltage} [list VDD $supply VSS 0.0] {
  analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage
  set file [open $out/$net_name.voltage]
  gets $file
  set worst_mv -1.0
  while {[gets $file line] >= 0} {
    set drop_mv [expr {abs([lindex [split $line ,] end] - $voltage) * 1e3}]
    if {$drop_mv > $worst_mv} {
      set worst_mv $drop_mv
      set worst_at [lrange [split $line ,] 0 1]
    }
  }
  close $file
  if {$worst_mv < 0} { fail "no voltages for $net_name" }
  dict set drops $net_name $worst_mv
  puts [format "%s: worst drop %.2f mV (%.3f%%) at %s" $net_name $worst_mv [expr {$worst_mv / $supply / 10.0}] [join $worst_at /]]
}

# full traffic power from the sign-off, when it has run
set ratio ""
set signoff_report [expr {[info exists ::env(SIGNOFF_REPORT)] ? $::env(SIGNOFF_REPORT) : ""}]
if {[file isfile $signoff_report]} {
  package require json
  set file [open $signoff_report]
  set figures [dict get [json::json2dict [read $file]] figures]
  close $file
  if {[dict exists $figures power_mw]} {
    set full_mw [dict get $figures power_mw]
    set ratio [format ", shift/full %.2f (full traffic %.2f mW)" [expr {$total_mw / $full_mw}] $full_mw]
  }
}
if {$ratio eq ""} { puts "no full traffic power in $signoff_report" }

set worst_mv [tcl::mathfunc::max {*}[dict values $drops]]
set worst_pct [expr {$worst_mv / $supply / 10.0}]
set figure [format "shift %.2f mW, IR drop %.2f mV, %.3f%% of %.2f V, limit %.1f%%%s" $total_mw $worst_mv $worst_pct $supply $limit_pct $ratio]
if {$worst_pct > $limit_pct} { fail $figure }
puts "CHECK PASS $figure"
