# REPAIR ON THE ROUTED BANK
# The last repair of the flow reads global-route wires, and the line SRAMs' read into the drain's output register
# came out at sign-off with small gates after a long, loaded wire (+0.574 ns, r22). The routed bank is extracted
# with the kit's rules, repaired with setup slack in hand, and routed again. Sign-off read the repaired bank about
# 0.1 ns worse than this extraction, so the margin is large, and area may be spent for it.
# The router counts each port's second pin layer as open until the pin vias join it, and repairs nothing on a
# route with opens, so the vias come first, and again for port nets that the repair routed anew.
source $::env(BANK_PIN_VIAS)

set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set_max_transition 0.75 [current_design]
set_opt_config -area_per_period 10
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin 0.1 -extract_args [list -ext_model_file $rules]

source $::env(BANK_PIN_VIAS)
