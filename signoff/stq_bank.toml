include = "signoff/stq_bank.limits.toml"
design = "designs/stq_bank.json"

[files]
synth = "build/bank/synth/synth.v"
def = "build/bank/stq_bank_final.def"
gds = "build/bank/stq_bank.gds"

# DECKS
# The bank has more than 10,000 cells, so the kit's extra rules are left out, as they are at a
# release of a block of that size. The main and back-end rules run in full.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/stq_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stq_bank.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# SRAM OUTPUTS
[[timing.macro_pin]]
name = ["u_index.u_index_*.u_macro/A_DOUT*", "u_line.g_macro*.u_line.u_macro/A_DOUT*"]
reason = "the SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a picofarad library, a value in farads that no load meets; the SDC holds these pins to 0.064 pF, where the delay tables end"

# PORT BUDGETS
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.0]          # own inputs arrive by 3.0 ns
output_ns = [0.0, 3.5]         # own outputs leave with 3.5 ns to spare
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]         # a quarter of the shift period
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the synchronizer is bypassed and the tester drives the reset of every register"
