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

# DIRECTED CASES
# The traces run replays a fixed list of cases, so every case written after the testbench was locked runs here.
[[extra_bench]]
top = "stq_tb"
files = ["rtl/stq_sync.sv", "rtl/stq_req_port.sv", "rtl/stq_bypass.sv", "rtl/stq_tracker.sv", "rtl/stq_axi_wr.sv",
         "rtl/stq_ahb_slave.sv", "rtl/stq_csr.sv", "rtl/stq_top.sv",
         "tb/stq_tb_pkg.sv", "tb/stq_tb_interval.sv", "tb/stq_tb_model.sv", "tb/stq_tb_core.sv", "tb/stq_tb_checker.sv",
         "tb/stq_tb_axi_slave.sv", "tb/stq_tb_ahb_master.sv", "tb/stq_tb.sv",
         "tests/cases/probe_walks/director.sv",
         # Every bank's drain lines ahead of its done reports, and the core port waits of a case
         "tests/cases/bank_survivors/report_order.sv", "tests/cases/bank_survivors/stall_free.sv"]
plusargs = [
  # A drain gives the SRAM ports to stores that wait for a clear, which stops a faulty bank.
  "+test=traces +trace=ports_yield_retired.txt",
  # A CANCEL arrives while the done report of another interval is owed, which stops a faulty bank.
  "+test=traces +trace=ports_cancel_owed_other.txt",
  # A drain gives the index port to the head store while six stores wait, so core_req_ready rises a cycle sooner.
  "+test=traces +trace=ports_walk_claim.txt",
  # A drain of eight lines, each alone in its set, writes a line every other cycle.
  "+test=traces +trace=ports_set_pace.txt",
  # A drain starts its walk at set 28, the lowest set in its interval's map.
  "+test=traces +trace=ports_start_set.txt",
  # A drain walks only the sets that its interval wrote, so its first write comes six cycles after the walk starts.
  "+test=traces +trace=ports_map_gate.txt",
  # A sweep wipes its interval's set map, so the reused number drains from its own lowest set.
  "+test=traces +trace=ports_map_wipe.txt",
  # A fail drops the drain that still waits in the bank for its stores, so the sweep follows them at once.
  "+test=traces +trace=ports_cancel.txt",
  # A clear gives the index port to thirty waiting stores, since none of them is of its number's next interval.
  "+test=traces +trace=ports_clear_beside_stores.txt",
  # A drain that ends with its last line in flight reports done only once that line is out of the bank.
  "+test=traces +trace=ports_last_line_flight.txt",
  # The park marker of a retired interval holds back no later store to its set.
  "+test=traces +trace=ports_marker_retired.txt",
  # LINE SUPPLY MODEL COUNTEREXAMPLES
  # A bank owes the report of DRAIN(0) while lines of DRAIN(1) keep its skid register full.
  "+test=traces +trace=model_owed_report_deadlock.txt",
  # A CANCEL meets a drain that has ended with its last line in flight.
  "+test=traces +trace=model_cancel_owed_flight.txt",
  # A CANCEL meets a drain that has ended with its last line in the skid register.
  "+test=traces +trace=model_cancel_owed_skid.txt",
  # A swept line read ahead waits in an overflow entry behind an older line of its bank.
  "+test=traces +trace=model_swept_overflow_line.txt",
  # Two banks with full slots want the one free overflow entry.
  "+test=traces +trace=model_overflow_reserve.txt",
  # LINE SUPPLY REVIEW CASES
  # Bank 0 owes the report of DRAIN(0) while DRAIN(1) waits behind its last lines.
  "+test=traces +trace=review_faults/c1_owed_report.txt",
  # A later interval's line takes an overflow entry while bank 0 still holds lines of the interval being written.
  "+test=traces +trace=review_faults/c2_later_overflow.txt",
  # A CANCEL reaches bank 0 in the cycle that its walk ends, with the last line in flight.
  "+test=traces +trace=review_faults/c3_cancel_flight.txt",
  # A CANCEL reaches bank 0 with its report owed and the last line in the skid register.
  "+test=traces +trace=review_faults/c3_cancel_skid.txt",
  # A drain read ahead waits for room while a clear and three stores go on in its bank.
  "+test=traces +trace=review_faults/c6_blocked_walk.txt",
  # A swept line read ahead waits behind an older line at the write master and never reaches memory.
  "+test=traces +trace=review_faults/swept_line.txt",
  # LOAD LATENCY DURING A WALK
  # Loads to bank 0 take eight cycles while its drain walk runs.
  "+test=traces +trace=probe_walks/drain_bank0.txt",
  # Loads to bank 1 take eight cycles while its drain walk runs.
  "+test=traces +trace=probe_walks/drain_bank1.txt",
  # Loads to bank 2 take eight cycles while its drain walk runs.
  "+test=traces +trace=probe_walks/drain_bank2.txt",
  # Loads to bank 3 take eight cycles while its drain walk runs.
  "+test=traces +trace=probe_walks/drain_bank3.txt",
  # Loads to bank 0 take eight cycles while its clear engine runs.
  "+test=traces +trace=probe_walks/clear_bank0.txt",
  # Loads to bank 1 take eight cycles while its clear engine runs.
  "+test=traces +trace=probe_walks/clear_bank1.txt",
  # Loads to bank 2 take eight cycles while its clear engine runs.
  "+test=traces +trace=probe_walks/clear_bank2.txt",
  # Loads to bank 3 take eight cycles while its clear engine runs.
  "+test=traces +trace=probe_walks/clear_bank3.txt",
  # Loads to bank 0 take eight cycles as its sweep walk starts, after a fail sent 60 requests past each close.
  "+test=traces +trace=probe_walks/sweep_bank0.txt +probe_fail_after=60",
  # Loads to bank 1 take eight cycles as its sweep walk starts, after a fail sent 60 requests past each close.
  "+test=traces +trace=probe_walks/sweep_bank1.txt +probe_fail_after=60",
  # Loads to bank 2 take eight cycles as its sweep walk starts, after a fail sent 60 requests past each close.
  "+test=traces +trace=probe_walks/sweep_bank2.txt +probe_fail_after=60",
  # Loads to bank 3 take eight cycles as its sweep walk starts, after a fail sent 60 requests past each close.
  "+test=traces +trace=probe_walks/sweep_bank3.txt +probe_fail_after=60",
  # BANK SURVIVOR CASES
  # A drain ends with its last line in flight behind a held output register, and reports once that line is in drn_*.
  "+test=traces +trace=bank_survivors/report_last_line.txt",
  # Two bursts of stores reach a draining bank, which gives way to them, so the core port never waits.
  "+test=traces +trace=bank_survivors/yield_burst.txt +stall_free_requests=77",
  # Stores keep seven or more waiting in a draining bank, which goes on giving way, so the core port never waits.
  "+test=traces +trace=bank_survivors/yield_full_queue.txt +stall_free_requests=90"
]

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
