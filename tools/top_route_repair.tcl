# REPAIR ON THE ROUTED TOP
# The global router's wire estimates missed the load of a few long nets in the corner region by
# enough to leave setup misses that only extraction shows. The routed design is extracted with the
# kit's rules, repaired and routed again. Sign-off reads the capacitance 1.12 times the rules'
# value at the slow corner, so setup keeps 0.5 ns in hand and hold 0.1 ns. With 0.3 and 0.05 ns the
# 1.1 top kept +0.084 ns of setup in the bypass's load merge and +0.103 ns of hold at the core port (r22).
set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
# Slack repair left a weak gate on a long net alone that sign-off's extraction reads far slower (a nand4_1
# into 97 fF at 1.7 ns of slew in the bypass's load merge, +0.08 ns at sign-off, r22). The repair holds every
# net to 0.75 ns of slew, which takes such drivers up.
set_max_transition 0.75 [current_design]
repair_routed_timing -setup_margin 0.5 -hold_margin 0.1 -extract_args [list -ext_model_file $rules]
