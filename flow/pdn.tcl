add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# cells: Metal1 rails stacked straight up to the TopMetal1 straps
# Metal5 stripes in this grid left the rails' via stacks unbuilt (PDN-0179), so Metal5 carries supply over the macros only
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# straps at 75.6 um, one on each edge of the macro field, whose width is a whole number of pitches
set block [ord::get_db_block]
set field_left [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr { [[$inst getMaster] getType] eq "BLOCK" ? [[$inst getBBox] xMin] : [continue] } }]]
set strap_offset [expr { fmod([ord::dbu_to_microns [expr { $field_left - [[$block getCoreArea] xMin] }]], 75.6) }]
add_pdn_stripe -grid core -layer TopMetal1 -width 8.0 -pitch 151.2 -offset $strap_offset -extend_to_boundary
# stacks of six cuts a level, not the nineteen that fill the strap's width. a stack that wide at every
# rail closes the Metal2 and Metal4 tracks of the strap's 8 um column, which beside the ADAS write row
# carry the buses between the channel mouths and the east band
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 6

# macros: Metal5 across their upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 40.32 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
