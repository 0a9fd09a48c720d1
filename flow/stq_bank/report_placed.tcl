foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(BANK_SDC)
source $::env(RC_SCRIPT)
estimate_parasitics -placement

# SUMMARY
report_worst_slack -max -digits 3
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# CHECKS
check_setup -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators

# PATHS
report_checks -path_delay max -group_path_count 30 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
