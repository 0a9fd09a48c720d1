# TIMING REPAIR AFTER THE ECO
# The frozen top's own repair left every endpoint with 0.5 ns of setup and 0.1 ns of hold in hand by this
# extraction, so an endpoint below either margin after the ECO is the ECO's own miss. The misses are listed,
# and only if there are any is the routed ECO repaired to the same margins and routed again. Slew and load
# repair stay off, since they would take up ties and nets of the frozen top that the ECO never touched.
set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set setup_margin 0.5
set hold_margin 0.1
extract_parasitics -for_timing -ext_model_file $rules
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
note "timing after routing: setup [format %.3f $setup_before] ns, hold [format %.3f $hold_before] ns"
if {$setup_before < $setup_margin || $hold_before < $hold_margin} {
  report_checks -path_delay max -slack_max $setup_margin -group_path_count 100 -endpoint_path_count 1 -format end
  report_checks -path_delay min -slack_max $hold_margin -group_path_count 100 -endpoint_path_count 1 -format end
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_design -extract_args [list -ext_model_file $rules]
  extract_parasitics -for_timing -ext_model_file $rules
  note "timing after repair: setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
} else {
  note "no miss, no repair"
}
