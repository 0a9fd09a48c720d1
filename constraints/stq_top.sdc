# The mode comes from sign-off. The flow leaves scan_en and test_mode free, so that
# repair sees the functional and the shift paths in one pass.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
if {$mode eq "shift"} {
  create_clock -name clk -period 40.0 [get_ports clk]
  create_clock -name hclk -period 40.0 [get_ports hclk]
} else {
  create_clock -name clk -period 7.518 [get_ports clk]
  create_clock -name hclk -period 20.0 [get_ports hclk]
}
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clk and hclk have no fixed phase. Every crossing is a two-flop synchronizer or data held
# by the request and acknowledge handshake, so each path is bounded at one core period and
# has no hold check.
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# MODE
if {$mode eq "func"} {
  # Scan and test bypass are off in functional mode.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift holds scan enable and the reset bypass on for the whole test.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl

# CORE PORT AND CHECKER VERDICT
set outside [at_mean_arrival clk]
set core_inputs [get_ports {core_req_valid core_req_store core_req_addr* core_req_data* core_req_strb* core_req_close chk_*}]
set core_outputs [get_ports {core_req_ready core_rsp_* core_close_req}]
set_input_delay {*}$outside -max 3.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 3.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# AXI4 WRITE MASTER
set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid* m_axi_bresp*}]
set axi_outputs [get_ports {m_axi_awvalid m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_awlock m_axi_awcache* m_axi_awprot* m_axi_awqos* m_axi_wvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_bready}]
set_input_delay {*}$outside -max 3.75 $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 3.75 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# AHB-LITE SLAVE
set outside_ahb [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$outside_ahb -max 9.0 $ahb_inputs
set_input_delay {*}$outside_ahb -min 0.0 $ahb_inputs
set_output_delay {*}$outside_ahb -max 9.0 $ahb_outputs
set_output_delay {*}$outside_ahb -min 0.0 $ahb_outputs

# SCAN
# Chains 0 to 3 shift on clk and chain 4 on hclk. Outside shift the scan ports keep the
# core port's budget, so that no end is left unconstrained in the functional mode.
set scan_budget 3.0
if {$mode eq "shift"} {
  set scan_budget 10.0
}
set scan_clk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$outside -max $scan_budget $scan_clk_inputs
set_input_delay {*}$outside -min 0.0 $scan_clk_inputs
set_output_delay {*}$outside -max $scan_budget $scan_clk_outputs
set_output_delay {*}$outside -min 0.0 $scan_clk_outputs
set_input_delay {*}$outside_ahb -max $scan_budget [get_ports {scan_in[4]}]
set_input_delay {*}$outside_ahb -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$outside_ahb -max $scan_budget [get_ports {scan_out[4]}]
set_output_delay {*}$outside_ahb -min 0.0 [get_ports {scan_out[4]}]

# RESETS
if {$mode eq "shift"} {
  # With test_mode high the resets bypass their synchronizers and come straight from the tester.
  # rst_n also feeds the AHB-Lite front end's core-reset synchronizer, a crossing whose 7.5 ns
  # bound counts from the mean clock arrival, about 3.9 ns into the tree at the slow corner in
  # release 1.1 (3.6 ns in 1.0). The tester therefore drives rst_n within 2.5 ns, where 3 ns
  # missed that bound by 0.21 ns (r22) and the scan ports' 10 ns would overrun it.
  set_input_delay {*}$outside -max 2.5 [get_ports rst_n]
  set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
  set_input_delay {*}$outside_ahb -max 10.0 [get_ports hresetn]
  set_input_delay {*}$outside_ahb -min 0.0 [get_ports hresetn]
} elseif {$mode eq "func"} {
  # Both resets are asserted asynchronously and released through two-flop synchronizers,
  # so their inputs are bounded at one core period and have no hold check.
  set_max_delay -ignore_clock_latency 7.5 -from [get_ports {rst_n hresetn}]
  set_false_path -hold -from [get_ports {rst_n hresetn}]
} else {
  # The flow times rst_n as the shift mode does, so that hold repair meets the removal checks
  # that the tester's reset makes through each synchronizer bypass, and setup repair keeps the
  # bypassed reset within the bound of the crossing into the AHB-Lite front end. Recovery and
  # bank paths get two core periods, because the functional bound of 7.5 ns counts no clock
  # latency and shift runs at 40 ns.
  set_input_delay {*}$outside -max 3.0 [get_ports rst_n]
  set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
  set_multicycle_path -setup 2 -from [get_ports rst_n]
  set_multicycle_path -hold 1 -from [get_ports rst_n]
  # A reset stage's test bypass passes the synchronized core reset only in test_mode, when the synchronizer
  # itself passes rst_n, so no path runs through both muxes in either mode. With test_mode free the flow would
  # see one and buffer it.
  set_false_path -through [get_pins u_reset_core.u_bypass/A0] -through [get_pins *u_bypass/A1]
  set_max_delay -ignore_clock_latency 7.5 -from [get_ports hresetn]
  set_input_delay {*}$outside_ahb -min 0.0 [get_ports hresetn]
}
