# PLACED TIMING
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE).odb
read_sdc 3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -corner fast -group_path_count 3
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
