`verilator_config
tracing_off -scope "*"
tracing_on -scope "stq_tb.dut.u_port_dump"
