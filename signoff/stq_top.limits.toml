# Top level (stq_top): request hash, store bypass, interval tracker, AXI4 master, AHB-Lite slave, four stq_bank instances
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                  # ceiling: twice the planned 13,000 of the top's own logic

[limits]
ir_drop_pct = 1.0              # this level's share of the 3% per rail; each bank keeps 2.0

[routing]
top_layer = "TopMetal1"        # signals up to TopMetal1
top_supply_layer = "TopMetal2" # TopMetal2 carries power only

[timing]
max_delay_ns = 7.5             # bound on each clk/hclk crossing and asynchronous input: one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.518              # core clock, 133 MHz
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0               # AHB-Lite fabric clock, 50 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.23]

[[timing.port]]
name = "core_*"
modes = ["func"]
input_ns = [0.0, 3.0]          # core pair, adjacent neighbor
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "chk_*"
modes = ["func"]
input_ns = [0.0, 3.0]          # lockstep checker verdict, adjacent neighbor
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 3.75]         # AXI4 write master to the memory controller
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]          # AHB-Lite slave, on hclk
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]         # tester, a quarter of the shift period
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_request_rate_pct"
min = 99.9                     # one request per cycle, sustained, spread over the banks

[[goal]]
figure = "bench_drain_cycles_per_line"
max = 2.0                      # a verified interval drains one line every two cycles

[[goal]]
figure = "bench_load_latency_max_cycles"
max = 8                        # load probe, no bank conflict

[[goal]]
figure = "load_latency_spread_cycles"
value = "bench_load_latency_max_cycles - bench_load_latency_min_cycles"
max = 0                        # the same latency from every bank

[[goal]]
figure = "die_area_um2"
max = 24300000                 # bounding box of the L for 720 um banks and a corner region grown for
                               # the write master's line queues (est. 23.9 mm2 at 52%), rounded up
