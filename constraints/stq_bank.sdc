# MODE
# The flow reads this file with no mode and leaves scan_en and test_mode free, so that repair sees the shift
# paths too. Sign-off names the mode, and case analysis then holds the test inputs.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# CLOCK
if {$mode eq "shift"} {
  set clock_period 40.0
} else {
  set clock_period 7.518
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODE
if {$mode eq "func"} {
  # Functional mode holds scan shift and the reset bypass off.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift mode holds scan shift and the reset bypass on, so the reset comes straight from its port.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# PORT ENVIRONMENT
# Timing views of the bank are written without the driving cell, because a timing model would count it into
# every arc and the top's own cells drive the pins.
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# PORT BUDGETS
# Own inputs arrive 3.0 ns after the mean clock arrival at the registers, and own outputs leave 3.5 ns before
# the next one. Shift mode gives every port a quarter of the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$mode eq "shift"} {
  set input_budget 10.0
  set output_budget 10.0
} else {
  set input_budget 3.0
  set output_budget 3.5
}

# REQUEST AND COMMAND
set own_inputs [get_ports {req_* cmd_*}]
set_input_delay {*}$outside -max $input_budget $own_inputs
set_input_delay {*}$outside -min 0.0 $own_inputs

# LOAD RESPONSE, STORE VISIBLE, DRAIN, DONE, CREDITS
set own_outputs [get_ports {rsp_* vis_* drn_* done_* crd_return init_done}]
set_output_delay {*}$outside -max $output_budget $own_outputs
set_output_delay {*}$outside -min 0.0 $own_outputs

# FEEDTHROUGHS
# The far bank's buses cross this bank through two repeaters and no register. Each net gets 1.8 ns inside the
# bank, the share that the partition budgets leave it on the far path.
set_max_delay 1.8 -from [get_ports ft_req_i*] -to [get_ports ft_req_o*]
set_max_delay 1.8 -from [get_ports ft_rsp_i*] -to [get_ports ft_rsp_o*]

# RESET
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max $input_budget [get_ports rst_n]
  set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
} else {
  # The reset is asserted asynchronously and released through the two-flop synchronizer, so only a bound
  # of one core period is kept on its way to the first stages, and no hold check in functional mode. The flow
  # keeps the removal check that shift mode makes at those stages, so that its hold repair covers it.
  set_max_delay 7.518 -ignore_clock_latency -from [get_ports rst_n]
  if {$mode eq "func"} {
    set_false_path -hold -from [get_ports rst_n]
  } else {
    set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
  }
}

# SRAM OUTPUTS
# The SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a picofarad library, a limit in farads that no
# load can meet. The outputs are held to the end of their delay tables, 0.064 pF, instead.
set sram_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *] -filter "direction == output"]
set_max_capacitance 0.064 $sram_outputs

# SCAN AND TEST
set_input_delay {*}$outside -max $input_budget [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
