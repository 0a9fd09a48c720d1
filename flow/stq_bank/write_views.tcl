# TIMING VIEW AND ABSTRACT
# One corner a session, since a view written with several corners loaded takes the slow clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
  read_spef $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}

# The top adds its own clock latency to the bank's pins.
set_clock_latency -source 0 [all_clocks]
set corner $::env(VIEW_CORNER)
write_timing_model -library_name stq_bank_$corner $::env(VIEWS_DIR)/stq_bank_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/stq_bank.lef
}
