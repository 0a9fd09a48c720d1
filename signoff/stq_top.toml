include = "signoff/stq_top.limits.toml"
design = "designs/stq_top.json"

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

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
input_ns = [0.0, 10.0]         # the tester drives the resets while test_mode bypasses their synchronizers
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
