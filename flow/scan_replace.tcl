# every flop becomes its scan twin: same data, clock and reset, SCE on scan_en
# and SCD on the flop's own output until the chains are stitched
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  utl::error FLW 911 "no scan_en net"
}

set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $scan_twins $master_name] } {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  # the flop keeps its unit's placement region
  if { $group ne "NULL" } {
    $group addInst $scan_flop
  }
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect [dict get $connections Q]
  incr replaced
}
utl::info FLW 912 "$replaced flops replaced by scan flops"
global_connect
