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
# The rails reach TopMetal1 through via stacks. Metal5 straps along the band would block the stacks of the rails
# within some 8 um of them, and the grid generator cannot repair those channels, so the band has none.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM supply pins run upright on Metal4 over the whole macro height, VDDARRAY! only above 45 um of it.
# Metal5 straps at a 15 um pitch cross both parts and leave about three quarters of the Metal5 tracks over the
# rows to the far bank's buses.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_*} -halo {4 4 4 4}
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -spacing 2.0 -pitch 15.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
