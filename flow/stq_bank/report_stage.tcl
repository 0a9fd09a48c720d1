define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_ODB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]
set ::env(PLATFORM_DIR) [file dirname $::env(RC_SCRIPT)]
source [file join [file dirname [info script]] wire_rc.tcl]
estimate_parasitics -$::env(PARASITICS)

# SUMMARY
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area
puts "cells [llength [get_cells *]]"
report_clock_skew
foreach pin [get_pins */A_CLK] {
  puts "sram clock [get_full_name $pin] [format %.3f [get_property $pin arrival_max_rise]]"
}

# CHECKS
report_check_types -max_slew -max_capacitance -max_fanout -violators

# PATHS
report_checks -path_delay max -group_path_count 20 -format end -scenes slow
report_checks -path_delay min -group_path_count 20 -format end -scenes fast
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 3
