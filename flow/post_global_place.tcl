# the regions steer global placement alone: the placer keeps a region closed to every cell outside
# its group, and the tree, repair and hold buffers join none
set block [ord::get_db_block]
foreach group [$block getGroups] {
  # the tie sharing keeps the pins of one tie in one group
  foreach inst [$group getInsts] {
    odb::dbStringProperty_create $inst placement_group [$group getName]
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# the port buffers, kept through the placement's buffer removal, may be sized and moved again
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^(input|output)\d+$} $name] && [$inst isDoNotTouch] } {
    unset_dont_touch $name
  }
}

source [file join $::env(FLOW_DIR) place_checks.tcl]
