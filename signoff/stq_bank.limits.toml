# Bank partition (stq_bank), placed four times under stq_top
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                  # ceiling: twice the planned 15,000

[limits]
ir_drop_pct = 2.0              # this level's share of the 3% per rail; the top keeps 1.0

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.518              # 133 MHz
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.23]

[[goal]]
figure = "macro_area_um2"
min = 313500                   # two 64x64 and three 256x48 SRAMs

[[goal]]
figure = "die_area_um2"
max = 1346400                  # 1870 x 720 um: the outline that 52% utilization gives for a bank that
                               # sends a line a cycle (est. from its placement in r19), rounded up
