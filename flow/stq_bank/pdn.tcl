# SUPPLY NETS
# The SRAM array supply VDDARRAY! joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the bank's supply pins, and the top reaches them from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# BAND STRAPS
# Metal5 runs along the rails, and pdngen cannot stack a rail's vias to TopMetal1 through a Metal5 strap above it,
# not even one of its own net. The band's straps therefore lie midway between two rails, a VDD and VSS pair every
# ten rows, and only between the macro rows: in the margins beside the macros the rails have too few TopMetal1
# straps to lose any of them.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_low [expr {[[$block getCoreArea] yMin] / double($dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set band_low $core_low
set band_high [expr {[[$block getCoreArea] yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set band_low [expr {max($band_low, [$box yMax] / double($dbu) + $halo_y)}]
  } else {
    set band_high [expr {min($band_high, [$box yMin] / double($dbu) - $halo_y)}]
  }
}
set row_height 3.78
set band_strap 1.4
set band_pitch [expr {10 * $row_height}]
set first_row [expr {int(ceil(($band_low - $core_low) / $row_height))}]
set band_offset [expr {($first_row + 0.5) * $row_height}]
set band_pairs [expr {int(floor(($band_high - $core_low - $band_offset - $row_height - $band_strap / 2) / $band_pitch)) + 1}]
add_pdn_stripe -grid core -layer Metal5 -width $band_strap -spacing [expr {$row_height - $band_strap}] \
  -pitch $band_pitch -offset $band_offset -number_of_straps $band_pairs -starts_with POWER
# The TopMetal1 straps run to the die's edges, so that the top's stubs at the south edge reach them.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAM supply pins run upright on Metal4 over the whole macro height, VDDARRAY! only above 45 um of it.
# Metal5 straps at a 15 um pitch cross both parts and leave about three quarters of the Metal5 tracks over the
# rows to the far bank's buses.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_*} -halo {4 4 4 4}
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -spacing 2.0 -pitch 15.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
