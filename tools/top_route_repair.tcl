# REPAIR ON THE ROUTED TOP
# The global router's wire estimates missed the load of a few long nets in the corner region by
# enough to leave setup misses that only extraction shows. The routed design is extracted with the
# kit's rules, repaired and routed again. Sign-off reads the capacitance 1.12 times the rules'
# value at the slow corner, so setup keeps 0.3 ns in hand. With 0.4 ns the repair's buffers took
# the corner region to 54.1% (r14), over its utilization target.
set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
repair_routed_timing -setup_margin 0.3 -hold_margin 0.05 -extract_args [list -ext_model_file $rules]
