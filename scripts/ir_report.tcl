set load $::env(IR_LOAD)
set out $::env(IR_OUT)
set data $::env(IR_DATA)
set supply $::env(IR_SUPPLY)
set limit_pct 2.0
set load_factor 1.25
file mkdir $data

foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_def $::env(IR_DEF)
read_spef $::env(IR_SPEF)
set ::clock_tree_built 1
read_sdc $::env(IR_SDC)

# full traffic: every net's activity from the bench's workload on this netlist
if { $load eq "full" } {
  read_saif -scope $::env(IR_SAIF_SCOPE) $::env(IR_SAIF)
  report_activity_annotation > $data/annotation.rpt
  set stream [open $data/annotation.rpt]
  set annotation [read $stream]
  close $stream
  if { ![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated] } {
    error "no activity annotation counts in $data/annotation.rpt"
  }
  set activity "workload activity from [file tail $::env(IR_SAIF)] on $annotated pins, $unannotated pins without"
}

# shift: half the scan cells' outputs toggle each 20 ns cycle, clocks at their own rate. clock gates
# are no registers here, so they keep their clock activity
if { $load eq "shift" } {
  set scan_cells [get_cells -quiet -filter "ref_name !~ RM_*" [all_registers -cells]]
  if { [llength $scan_cells] == 0 } {
    error "no scan cells found"
  }
  set_power_activity -input -activity 0.0
  # the activity model reads no case analysis, so the mode's static inputs and the tie cells get
  # their levels, as in the own shift check
  set_power_activity -input_ports [get_ports {test_mode scan_en}] -activity 0.0 -duty 1.0
  foreach {pattern level} {sg13g2_tielo* 0.0 sg13g2_tiehi* 1.0} {
    set ties [get_cells -quiet -filter "ref_name =~ $pattern" *]
    if { [llength $ties] } {
      set_power_activity -pins [get_pins -of_objects $ties -filter "direction == output"] -activity 0.0 -duty $level
    }
  }
  set_power_activity -input_ports [get_ports scan_in*] -activity 0.5
  set_power_activity -pins [get_pins -of_objects $scan_cells -filter "direction == output"] -activity 0.5
  set activity "[llength $scan_cells] scan cells' outputs and scan_in at 0.5 a cycle"
}

report_power > $data/power.rpt
lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
if { !($total > 0.0) } {
  error "no power computed"
}

# each rail is fed at its block pins, the taps on TopMetal1
set block [ord::get_db_block]
set taps {}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend taps [format "%s %s %.1f %.1f" $net_name [[$box getTechLayer] getName] \
        [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
        [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
    }
  }
}

# worst instance supply pin of each rail, from its voltage file
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set rails {}
foreach {net_name voltage} [list VDD $supply VSS 0.0] {
  analyze_power_grid -net $net_name -voltage_file $data/$net_name.voltage.csv
  set stream [open $data/$net_name.voltage.csv]
  gets $stream
  set worst -1.0
  set sum 0.0
  set count 0
  while { [gets $stream line] >= 0 } {
    lassign [split $line ,] instance terminal layer x y value
    set drop [expr { abs($value - $voltage) }]
    set sum [expr { $sum + $drop }]
    incr count
    if { $drop > $worst } {
      set worst $drop
      set worst_at [list [string map {\\ {}} $instance] $layer $x $y]
    }
  }
  close $stream
  if { $count == 0 } {
    error "no voltages for $net_name"
  }
  dict set rails $net_name [list $worst [expr { $sum / $count }] $worst_at]
}

set stream [open $out w]
puts $stream "# static IR drop, load $load: $activity"
puts $stream "# layout [file tail [file dirname $::env(IR_DEF)]]/[file tail $::env(IR_DEF)], parasitics [file tail $::env(IR_SPEF)], constraints [file tail $::env(IR_SDC)]"
puts $stream "# libraries [join [lmap lib $::env(IR_LIBS) { file tail $lib }] {, }], supply $supply V"
puts $stream ""
puts $stream [format "power_mw %.2f internal %.2f switching %.2f leakage %.3f" \
  [expr { $total * 1e3 }] [expr { $internal * 1e3 }] [expr { $switching * 1e3 }] [expr { $leakage * 1e3 }]]
puts $stream ""
puts $stream [format "%-4s %9s %7s %9s %7s %9s  %s" rail worst_mv worst_% average_mv x1.25_% limit_% "worst at (instance, layer, x um, y um)"]
foreach net_name {VDD VSS} {
  lassign [dict get $rails $net_name] worst average worst_at
  set pct [expr { $worst / $supply * 100.0 }]
  puts $stream [format "%-4s %9.2f %7.3f %9.2f %7.3f %9.1f  %s" $net_name [expr { $worst * 1e3 }] $pct \
    [expr { $average * 1e3 }] [expr { $pct * $load_factor }] $limit_pct [join $worst_at {, }]]
}
puts $stream ""
puts $stream "taps (rail, layer, x um, y um)"
foreach tap $taps {
  puts $stream "  $tap"
}
close $stream
puts "ir: [file tail $out] written"
