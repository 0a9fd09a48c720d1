lassign $argv top out_dir sdc_file
set sources [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count $::env(NUM_CORES)

# LIBRARIES
read_liberty $::env(CELL_LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef -library $lef
}

# The flow bars the probe hold, the clock gates and the double-drive flip-flop, so synthesis does too. Scan
# flip-flops come in by the swap after the floorplan, and latches and three-state drivers have no use here.
# Instantiated clock gates stay whatever this list says.
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*}

# REGISTERS
# Every register of the text stays under its own name and polarity, so that the sign-off's register-by-register
# comparison with the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $top {*}$sources
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
report_results
report_cell_usage
write_netlist $out_dir/synth.v
write_hints $out_dir/hints
write_reference $out_dir/ref.v
