include = "signoff/stq_top.limits.toml"
design = "designs/stq_top.json"
patience = 4

[vars]
bank_views = "build/bank/views"

[files]
synth = "build/top/synth/synth.v"
def = "build/top/results/ihp-sg13g2/stq_top/base/6_final.def"
gds = "build/top/results/ihp-sg13g2/stq_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stq_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stq_top.sdc"]

# SUPPLY FEED
# The supplies come in along the whole south and east outer edges, so the static drop is
# judged from the south ends of the TopMetal1 straps and the east ends of the TopMetal2 straps.
[power]
sources.VDD = [
  ["TopMetal1", 38.16, 0.50], ["TopMetal1", 113.76, 0.50], ["TopMetal1", 189.36, 0.50], ["TopMetal1", 264.96, 0.50],
  ["TopMetal1", 340.56, 0.50], ["TopMetal1", 416.16, 0.50], ["TopMetal1", 491.76, 0.50], ["TopMetal1", 567.36, 0.50],
  ["TopMetal1", 642.96, 0.50], ["TopMetal1", 718.56, 0.50], ["TopMetal1", 794.16, 0.50], ["TopMetal1", 869.76, 0.50],
  ["TopMetal1", 945.36, 0.50], ["TopMetal1", 1020.96, 0.50], ["TopMetal1", 1096.56, 0.50], ["TopMetal1", 1172.16, 0.50],
  ["TopMetal1", 1247.76, 0.50], ["TopMetal1", 1323.36, 0.50], ["TopMetal1", 1398.96, 0.50], ["TopMetal1", 1474.56, 0.50],
  ["TopMetal1", 1550.16, 0.50], ["TopMetal1", 1625.76, 0.50], ["TopMetal1", 1701.36, 0.50], ["TopMetal1", 1776.96, 0.50],
  ["TopMetal1", 1852.56, 0.50], ["TopMetal1", 1928.16, 0.50], ["TopMetal1", 2003.76, 0.50], ["TopMetal1", 2079.36, 0.50],
  ["TopMetal1", 2154.96, 0.50], ["TopMetal1", 2230.56, 0.50], ["TopMetal1", 2306.16, 0.50], ["TopMetal1", 2381.76, 0.50],
  ["TopMetal1", 2457.36, 0.50], ["TopMetal1", 2532.96, 0.50], ["TopMetal1", 2608.56, 0.50], ["TopMetal1", 2684.16, 0.50],
  ["TopMetal1", 2759.76, 0.50], ["TopMetal1", 2835.36, 0.50], ["TopMetal1", 2910.96, 0.50], ["TopMetal1", 2986.56, 0.50],
  ["TopMetal1", 3062.16, 0.50], ["TopMetal1", 3137.76, 0.50], ["TopMetal1", 3213.36, 0.50], ["TopMetal1", 3288.96, 0.50],
  ["TopMetal1", 3364.56, 0.50], ["TopMetal1", 3440.16, 0.50], ["TopMetal1", 3515.76, 0.50], ["TopMetal1", 3591.36, 0.50],
  ["TopMetal1", 3666.96, 0.50], ["TopMetal1", 3742.56, 0.50], ["TopMetal1", 3818.16, 0.50], ["TopMetal1", 3893.76, 0.50],
  ["TopMetal1", 3969.36, 0.50], ["TopMetal1", 4044.96, 0.50], ["TopMetal1", 4120.56, 0.50], ["TopMetal1", 4196.16, 0.50],
  ["TopMetal1", 4271.76, 0.50], ["TopMetal1", 4347.36, 0.50], ["TopMetal1", 4422.96, 0.50], ["TopMetal1", 4498.56, 0.50],
  ["TopMetal1", 4574.16, 0.50], ["TopMetal1", 4649.76, 0.50], ["TopMetal1", 4725.36, 0.50], ["TopMetal1", 4800.96, 0.50],
  ["TopMetal1", 4876.56, 0.50], ["TopMetal1", 4952.16, 0.50], ["TopMetal1", 5027.76, 0.50], ["TopMetal1", 5103.36, 0.50],
  ["TopMetal2", 5123.98, 67.84], ["TopMetal2", 5123.98, 143.44], ["TopMetal2", 5123.98, 219.04], ["TopMetal2", 5123.98, 294.64],
  ["TopMetal2", 5123.98, 370.24], ["TopMetal2", 5123.98, 445.84], ["TopMetal2", 5123.98, 521.44], ["TopMetal2", 5123.98, 597.04],
  ["TopMetal2", 5123.98, 672.64], ["TopMetal2", 5123.98, 748.24], ["TopMetal2", 5123.98, 823.84], ["TopMetal2", 5123.98, 899.44],
  ["TopMetal2", 5123.98, 975.04], ["TopMetal2", 5123.98, 1050.64], ["TopMetal2", 5123.98, 1126.24], ["TopMetal2", 5123.98, 1201.84],
  ["TopMetal2", 5123.98, 1277.44], ["TopMetal2", 5123.98, 1353.04], ["TopMetal2", 5123.98, 1428.64], ["TopMetal2", 5123.98, 1504.24],
  ["TopMetal2", 5123.98, 1579.84], ["TopMetal2", 5123.98, 1655.44], ["TopMetal2", 5123.98, 1731.04], ["TopMetal2", 5123.98, 1806.64],
  ["TopMetal2", 5123.98, 1882.24], ["TopMetal2", 5123.98, 1957.84], ["TopMetal2", 5123.98, 2033.44], ["TopMetal2", 5123.98, 2109.04],
  ["TopMetal2", 5123.98, 2184.64], ["TopMetal2", 5123.98, 2260.24], ["TopMetal2", 5123.98, 2335.84], ["TopMetal2", 5123.98, 2411.44],
  ["TopMetal2", 5123.98, 2487.04], ["TopMetal2", 5123.98, 2562.64], ["TopMetal2", 5123.98, 2586.00], ["TopMetal2", 5123.98, 2638.24],
  ["TopMetal2", 5123.98, 2713.84], ["TopMetal2", 5123.98, 2789.44], ["TopMetal2", 5123.98, 2865.04], ["TopMetal2", 5123.98, 2940.64],
  ["TopMetal2", 5123.98, 3016.24], ["TopMetal2", 5123.98, 3091.84], ["TopMetal2", 5123.98, 3167.44], ["TopMetal2", 5123.98, 3243.04],
  ["TopMetal2", 5123.98, 3318.64], ["TopMetal2", 5123.98, 3394.24], ["TopMetal2", 5123.98, 3469.84], ["TopMetal2", 5123.98, 3545.44],
  ["TopMetal2", 5123.98, 3621.04], ["TopMetal2", 5123.98, 3696.64], ["TopMetal2", 5123.98, 3772.24], ["TopMetal2", 5123.98, 3847.84],
  ["TopMetal2", 5123.98, 3923.44], ["TopMetal2", 5123.98, 3999.04], ["TopMetal2", 5123.98, 4074.64], ["TopMetal2", 5123.98, 4150.24],
  ["TopMetal2", 5123.98, 4225.84], ["TopMetal2", 5123.98, 4301.44], ["TopMetal2", 5123.98, 4377.04], ["TopMetal2", 5123.98, 4452.64],
  ["TopMetal2", 5123.98, 4482.00]
]
sources.VSS = [
  ["TopMetal1", 10.58, 0.50], ["TopMetal1", 33.76, 0.50], ["TopMetal1", 109.36, 0.50], ["TopMetal1", 184.96, 0.50],
  ["TopMetal1", 260.56, 0.50], ["TopMetal1", 336.16, 0.50], ["TopMetal1", 411.76, 0.50], ["TopMetal1", 487.36, 0.50],
  ["TopMetal1", 562.96, 0.50], ["TopMetal1", 638.56, 0.50], ["TopMetal1", 714.16, 0.50], ["TopMetal1", 789.76, 0.50],
  ["TopMetal1", 865.36, 0.50], ["TopMetal1", 940.96, 0.50], ["TopMetal1", 1016.56, 0.50], ["TopMetal1", 1092.16, 0.50],
  ["TopMetal1", 1167.76, 0.50], ["TopMetal1", 1243.36, 0.50], ["TopMetal1", 1318.96, 0.50], ["TopMetal1", 1394.56, 0.50],
  ["TopMetal1", 1470.16, 0.50], ["TopMetal1", 1545.76, 0.50], ["TopMetal1", 1621.36, 0.50], ["TopMetal1", 1696.96, 0.50],
  ["TopMetal1", 1772.56, 0.50], ["TopMetal1", 1848.16, 0.50], ["TopMetal1", 1923.76, 0.50], ["TopMetal1", 1999.36, 0.50],
  ["TopMetal1", 2074.96, 0.50], ["TopMetal1", 2150.56, 0.50], ["TopMetal1", 2226.16, 0.50], ["TopMetal1", 2301.76, 0.50],
  ["TopMetal1", 2377.36, 0.50], ["TopMetal1", 2452.96, 0.50], ["TopMetal1", 2528.56, 0.50], ["TopMetal1", 2604.16, 0.50],
  ["TopMetal1", 2679.76, 0.50], ["TopMetal1", 2755.36, 0.50], ["TopMetal1", 2830.96, 0.50], ["TopMetal1", 2906.56, 0.50],
  ["TopMetal1", 2982.16, 0.50], ["TopMetal1", 3057.76, 0.50], ["TopMetal1", 3133.36, 0.50], ["TopMetal1", 3208.96, 0.50],
  ["TopMetal1", 3284.56, 0.50], ["TopMetal1", 3360.16, 0.50], ["TopMetal1", 3435.76, 0.50], ["TopMetal1", 3511.36, 0.50],
  ["TopMetal1", 3586.96, 0.50], ["TopMetal1", 3662.56, 0.50], ["TopMetal1", 3738.16, 0.50], ["TopMetal1", 3813.76, 0.50],
  ["TopMetal1", 3889.36, 0.50], ["TopMetal1", 3964.96, 0.50], ["TopMetal1", 4040.56, 0.50], ["TopMetal1", 4116.16, 0.50],
  ["TopMetal1", 4191.76, 0.50], ["TopMetal1", 4267.36, 0.50], ["TopMetal1", 4342.96, 0.50], ["TopMetal1", 4418.56, 0.50],
  ["TopMetal1", 4494.16, 0.50], ["TopMetal1", 4569.76, 0.50], ["TopMetal1", 4645.36, 0.50], ["TopMetal1", 4720.96, 0.50],
  ["TopMetal1", 4796.56, 0.50], ["TopMetal1", 4872.16, 0.50], ["TopMetal1", 4947.76, 0.50], ["TopMetal1", 5023.36, 0.50],
  ["TopMetal1", 5098.96, 0.50], ["TopMetal2", 5123.98, 72.24], ["TopMetal2", 5123.98, 147.84], ["TopMetal2", 5123.98, 223.44],
  ["TopMetal2", 5123.98, 299.04], ["TopMetal2", 5123.98, 374.64], ["TopMetal2", 5123.98, 450.24], ["TopMetal2", 5123.98, 525.84],
  ["TopMetal2", 5123.98, 601.44], ["TopMetal2", 5123.98, 677.04], ["TopMetal2", 5123.98, 752.64], ["TopMetal2", 5123.98, 828.24],
  ["TopMetal2", 5123.98, 903.84], ["TopMetal2", 5123.98, 979.44], ["TopMetal2", 5123.98, 1055.04], ["TopMetal2", 5123.98, 1130.64],
  ["TopMetal2", 5123.98, 1206.24], ["TopMetal2", 5123.98, 1281.84], ["TopMetal2", 5123.98, 1357.44], ["TopMetal2", 5123.98, 1433.04],
  ["TopMetal2", 5123.98, 1508.64], ["TopMetal2", 5123.98, 1584.24], ["TopMetal2", 5123.98, 1659.84], ["TopMetal2", 5123.98, 1735.44],
  ["TopMetal2", 5123.98, 1811.04], ["TopMetal2", 5123.98, 1886.64], ["TopMetal2", 5123.98, 1962.24], ["TopMetal2", 5123.98, 2037.84],
  ["TopMetal2", 5123.98, 2113.44], ["TopMetal2", 5123.98, 2189.04], ["TopMetal2", 5123.98, 2264.64], ["TopMetal2", 5123.98, 2340.24],
  ["TopMetal2", 5123.98, 2415.84], ["TopMetal2", 5123.98, 2491.44], ["TopMetal2", 5123.98, 2567.04], ["TopMetal2", 5123.98, 2594.00],
  ["TopMetal2", 5123.98, 2642.64], ["TopMetal2", 5123.98, 2718.24], ["TopMetal2", 5123.98, 2793.84], ["TopMetal2", 5123.98, 2869.44],
  ["TopMetal2", 5123.98, 2945.04], ["TopMetal2", 5123.98, 3020.64], ["TopMetal2", 5123.98, 3096.24], ["TopMetal2", 5123.98, 3171.84],
  ["TopMetal2", 5123.98, 3247.44], ["TopMetal2", 5123.98, 3323.04], ["TopMetal2", 5123.98, 3398.64], ["TopMetal2", 5123.98, 3474.24],
  ["TopMetal2", 5123.98, 3549.84], ["TopMetal2", 5123.98, 3625.44], ["TopMetal2", 5123.98, 3701.04], ["TopMetal2", 5123.98, 3776.64],
  ["TopMetal2", 5123.98, 3852.24], ["TopMetal2", 5123.98, 3927.84], ["TopMetal2", 5123.98, 4003.44], ["TopMetal2", 5123.98, 4079.04],
  ["TopMetal2", 5123.98, 4154.64], ["TopMetal2", 5123.98, 4230.24], ["TopMetal2", 5123.98, 4305.84], ["TopMetal2", 5123.98, 4381.44],
  ["TopMetal2", 5123.98, 4457.04], ["TopMetal2", 5123.98, 4490.00]
]

# DECKS
# The die has far more than 10,000 cells, so the kit's extra rules are left out, as they are at a
# release of such a die. The main and back-end rules run in full.
[decks]
extra_rules = false

# DIRECTED CASE
# The traces run replays a fixed list of cases, so a case written after the testbench was locked runs as a bench
# of its own. This one stops the bank when a drain gives the SRAM ports to stores that wait for a clear.
[[extra_bench]]
top = "stq_tb"
files = ["tb/stq_tb_pkg.sv", "tb/stq_tb_interval.sv", "tb/stq_tb_model.sv", "tb/stq_tb_core.sv", "tb/stq_tb_checker.sv",
         "tb/stq_tb_axi_slave.sv", "tb/stq_tb_ahb_master.sv", "tb/stq_tb.sv"]
plusargs = ["+test=traces +trace=ports_yield_retired.txt"]

# BANK PARTITIONS
[[macro]]
name = "stq_bank"
lef = "$bank_views/stq_bank.lef"
gds = "$bank_views/stq_bank.gds"
lib = { slow = "$bank_views/stq_bank_slow.lib", typical = "$bank_views/stq_bank_typ.lib", fast = "$bank_views/stq_bank_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement, which also joins each bank's scan inputs to the chains; with scan_en low a bank's scan inputs select nothing, so they are held at 0 for the comparison"

# FIXED AND UNREAD PORTS
[[allow]]
what = "constant_output"
names = ["m_axi_awid", "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_awlock", "m_axi_awqos", "m_axi_wlast"]
reason = "every write is a single 128-bit beat with one ID, unlocked and of one priority, so that the memory controller keeps the order"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the register map decodes haddr[7:0] and ignores the rest of the address"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the widest writable fields are CTRL[10:0] and the ten COUNT_CLEAR bits, so no register takes write data above bit 10"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "NONSEQ and SEQ transfers are handled alike, IDLE and BUSY alike, and every access is a single word whatever its burst, protection or lock"

[[allow]]
what = "unread_input"
names = ["core_req_addr[0]", "core_req_addr[1]"]
reason = "requests address whole words and select their bytes with core_req_strb"

[[allow]]
what = "unread_input"
names = ["m_axi_bid"]
reason = "every write uses AWID 0, so the response ID carries nothing"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "in test mode the synchronizers are bypassed and the tester drives the reset of every register"

# REGISTER HANDSHAKE BETWEEN HCLK AND CLK
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.csr_req", "u_csr.csr_ack"]
reason = "request and acknowledge of the four-phase register handshake, each through a two-flop stq_sync"

[[crossing]]
scheme = "reset"
from = ["u_reset_core.stage[1]"]
reason = "the core reset, as released by its synchronizer, tells the AHB-Lite front end through a two-flop stq_sync that the clk domain is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.csr_addr", "u_ahb_slave.csr_write", "u_ahb_slave.csr_wdata"]
reason = "held by the front end from csr_req rising until the synchronized csr_ack, and taken by the register block only while its synchronized csr_req is high"

[[crossing]]
scheme = "qualified"
from = ["u_csr.csr_rdata", "u_csr.csr_err"]
reason = "held by the register block while csr_ack is high, and read by the front end only once its synchronized csr_ack is high"

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# Outside shift the scan ports keep the core port's budget. In shift every functional port
# keeps its functional budget.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "core_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "chk_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 3.0]          # the tester drives the reset while test_mode bypasses its synchronizer; it also feeds the AHB-Lite front end's crossing
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "hresetn"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"        # clocks, resets in functional mode, test_mode and scan_en
load_ff = 10
