# REPAIR ON THE ROUTED TOP
# The global router's wire estimates missed the load of a few long nets in the corner region by
# enough to leave setup misses that only extraction shows. The routed design is extracted with the
# kit's rules, repaired and routed again. Sign-off reads the capacitance 1.12 times the rules'
# value at the slow corner, so setup keeps 0.5 ns in hand and hold 0.1 ns. With 0.3 and 0.05 ns the
# 1.1 top kept +0.084 ns of setup in the bypass's load merge and +0.103 ns of hold at the core port (r22).
# The first 1.3 top kept 0.5 ns by this extraction on the paths from m_axi_wready into the bypass's park lines,
# and sign-off read them 0.15 ns worse, at +0.354 ns. Release 1.3 must keep 1.2's setup less 50 ps (+0.400 ns),
# so setup keeps 0.6 ns in hand: with 0.65 ns sign-off read +0.562 ns, but the repair's buffers took the corner
# region to 54.0%.
set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
# Slack repair left a weak gate on a long net alone that sign-off's extraction reads far slower (a nand4_1
# into 97 fF at 1.7 ns of slew in the bypass's load merge, +0.08 ns at sign-off, r22). The repair holds every
# net to 0.75 ns of slew, which takes such drivers up.
set_max_transition 0.75 [current_design]
repair_routed_timing -setup_margin 0.6 -hold_margin 0.1 -extract_args [list -ext_model_file $rules]
