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
set_power_activity -input_ports [get_ports scan_in*] -activity 0.5
set_power_activity -pins $scan_outputs -activity 0.5
puts "scan cells: [llength $scan_cells] with [llength $scan_outputs] outputs at 0.5"

report_power
set total_mw [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] * 1e3}]
if {!($total_mw > 0.0)} { fail "no power computed" }

# analyze_power_grid feeds each net at its block pins, which must all lie on TopMetal1
set block [ord::get_db_block]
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
