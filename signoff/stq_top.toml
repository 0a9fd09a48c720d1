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
# The points are printed from the routed top by flow/stq_top/supply_points.tcl.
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
  ["TopMetal1", 5178.96, 0.50], ["TopMetal1", 5254.56, 0.50], ["TopMetal2", 5325.10, 56.08], ["TopMetal2", 5325.10, 131.68],
  ["TopMetal2", 5325.10, 207.28], ["TopMetal2", 5325.10, 282.88], ["TopMetal2", 5325.10, 358.48], ["TopMetal2", 5325.10, 434.08],
  ["TopMetal2", 5325.10, 509.68], ["TopMetal2", 5325.10, 585.28], ["TopMetal2", 5325.10, 660.88], ["TopMetal2", 5325.10, 736.48],
  ["TopMetal2", 5325.10, 812.08], ["TopMetal2", 5325.10, 887.68], ["TopMetal2", 5325.10, 963.28], ["TopMetal2", 5325.10, 1038.88],
  ["TopMetal2", 5325.10, 1114.48], ["TopMetal2", 5325.10, 1190.08], ["TopMetal2", 5325.10, 1265.68], ["TopMetal2", 5325.10, 1341.28],
  ["TopMetal2", 5325.10, 1416.88], ["TopMetal2", 5325.10, 1492.48], ["TopMetal2", 5325.10, 1568.08], ["TopMetal2", 5325.10, 1643.68],
  ["TopMetal2", 5325.10, 1719.28], ["TopMetal2", 5325.10, 1794.88], ["TopMetal2", 5325.10, 1870.48], ["TopMetal2", 5325.10, 1946.08],
  ["TopMetal2", 5325.10, 2021.68], ["TopMetal2", 5325.10, 2097.28], ["TopMetal2", 5325.10, 2172.88], ["TopMetal2", 5325.10, 2248.48],
  ["TopMetal2", 5325.10, 2324.08], ["TopMetal2", 5325.10, 2399.68], ["TopMetal2", 5325.10, 2475.28], ["TopMetal2", 5325.10, 2550.88],
  ["TopMetal2", 5325.10, 2626.48], ["TopMetal2", 5325.10, 2654.00], ["TopMetal2", 5325.10, 2702.08], ["TopMetal2", 5325.10, 2777.68],
  ["TopMetal2", 5325.10, 2853.28], ["TopMetal2", 5325.10, 2928.88], ["TopMetal2", 5325.10, 3004.48], ["TopMetal2", 5325.10, 3080.08],
  ["TopMetal2", 5325.10, 3155.68], ["TopMetal2", 5325.10, 3231.28], ["TopMetal2", 5325.10, 3306.88], ["TopMetal2", 5325.10, 3382.48],
  ["TopMetal2", 5325.10, 3458.08], ["TopMetal2", 5325.10, 3533.68], ["TopMetal2", 5325.10, 3609.28], ["TopMetal2", 5325.10, 3684.88],
  ["TopMetal2", 5325.10, 3760.48], ["TopMetal2", 5325.10, 3836.08], ["TopMetal2", 5325.10, 3911.68], ["TopMetal2", 5325.10, 3987.28],
  ["TopMetal2", 5325.10, 4062.88], ["TopMetal2", 5325.10, 4138.48], ["TopMetal2", 5325.10, 4214.08], ["TopMetal2", 5325.10, 4289.68],
  ["TopMetal2", 5325.10, 4365.28], ["TopMetal2", 5325.10, 4440.88], ["TopMetal2", 5325.10, 4516.48], ["TopMetal2", 5325.10, 4546.00]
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
  ["TopMetal1", 5098.96, 0.50], ["TopMetal1", 5174.56, 0.50], ["TopMetal1", 5250.16, 0.50], ["TopMetal2", 5325.10, 60.48],
  ["TopMetal2", 5325.10, 136.08], ["TopMetal2", 5325.10, 211.68], ["TopMetal2", 5325.10, 287.28], ["TopMetal2", 5325.10, 362.88],
  ["TopMetal2", 5325.10, 438.48], ["TopMetal2", 5325.10, 514.08], ["TopMetal2", 5325.10, 589.68], ["TopMetal2", 5325.10, 665.28],
  ["TopMetal2", 5325.10, 740.88], ["TopMetal2", 5325.10, 816.48], ["TopMetal2", 5325.10, 892.08], ["TopMetal2", 5325.10, 967.68],
  ["TopMetal2", 5325.10, 1043.28], ["TopMetal2", 5325.10, 1118.88], ["TopMetal2", 5325.10, 1194.48], ["TopMetal2", 5325.10, 1270.08],
  ["TopMetal2", 5325.10, 1345.68], ["TopMetal2", 5325.10, 1421.28], ["TopMetal2", 5325.10, 1496.88], ["TopMetal2", 5325.10, 1572.48],
  ["TopMetal2", 5325.10, 1648.08], ["TopMetal2", 5325.10, 1723.68], ["TopMetal2", 5325.10, 1799.28], ["TopMetal2", 5325.10, 1874.88],
  ["TopMetal2", 5325.10, 1950.48], ["TopMetal2", 5325.10, 2026.08], ["TopMetal2", 5325.10, 2101.68], ["TopMetal2", 5325.10, 2177.28],
  ["TopMetal2", 5325.10, 2252.88], ["TopMetal2", 5325.10, 2328.48], ["TopMetal2", 5325.10, 2404.08], ["TopMetal2", 5325.10, 2479.68],
  ["TopMetal2", 5325.10, 2555.28], ["TopMetal2", 5325.10, 2630.88], ["TopMetal2", 5325.10, 2706.48], ["TopMetal2", 5325.10, 2782.08],
  ["TopMetal2", 5325.10, 2857.68], ["TopMetal2", 5325.10, 2933.28], ["TopMetal2", 5325.10, 3008.88], ["TopMetal2", 5325.10, 3084.48],
  ["TopMetal2", 5325.10, 3160.08], ["TopMetal2", 5325.10, 3235.68], ["TopMetal2", 5325.10, 3311.28], ["TopMetal2", 5325.10, 3386.88],
  ["TopMetal2", 5325.10, 3462.48], ["TopMetal2", 5325.10, 3538.08], ["TopMetal2", 5325.10, 3613.68], ["TopMetal2", 5325.10, 3689.28],
  ["TopMetal2", 5325.10, 3764.88], ["TopMetal2", 5325.10, 3840.48], ["TopMetal2", 5325.10, 3916.08], ["TopMetal2", 5325.10, 3991.68],
  ["TopMetal2", 5325.10, 4067.28], ["TopMetal2", 5325.10, 4142.88], ["TopMetal2", 5325.10, 4218.48], ["TopMetal2", 5325.10, 4294.08],
  ["TopMetal2", 5325.10, 4369.68], ["TopMetal2", 5325.10, 4445.28], ["TopMetal2", 5325.10, 4520.88], ["TopMetal2", 5325.10, 4554.00]
]


# DECKS
# The die has far more than 10,000 cells, so the kit's extra rules are left out, as they are at a
# release of such a die. The main and back-end rules run in full.
[decks]
extra_rules = false

# DIRECTED CASES
# The traces run replays a fixed list of cases, so every case written after the testbench was locked runs here.
[[extra_bench]]
top = "stq_tb"
files = ["tb/stq_tb_pkg.sv", "tb/stq_tb_interval.sv", "tb/stq_tb_model.sv", "tb/stq_tb_core.sv", "tb/stq_tb_checker.sv",
         "tb/stq_tb_axi_slave.sv", "tb/stq_tb_ahb_master.sv", "tb/stq_tb.sv",
         "tests/cases/probe_walks/director.sv",
         # The checker and memory of the load stream and store mix cases, and their checks
         "tests/cases/store_mix/director.sv", "tests/cases/store_mix/monitor.sv", "tests/cases/load_stream/monitor.sv"]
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
  # STORE SIDE
  # A store right after the allocation of its line, or beside a new line of its set, merges into one version.
  "+test=traces +trace=store_side/follow_outcome.txt",
  # A store whose older version is the row that the store before it is writing reads that row after the write.
  "+test=traces +trace=store_side/seed_ahead_same_row.txt",
  # Twenty parked stores of a failed interval give their bypass entries back after the sweep.
  "+test=traces +trace=store_side/swept_parked_entry.txt",
  # STORE SIDE MODEL COUNTEREXAMPLES
  # A store's older version is read ahead from the row that the store before it is about to write.
  "+test=traces +trace=model_ahead_head_row.txt",
  # A read ahead is kept while the store before it waits and a drain reads lines.
  "+test=traces +trace=model_ahead_kept.txt",
  # A seeded store writes its index entry before its row, and a load reads the empty row.
  "+test=traces +trace=model_index_before_row.txt",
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
  # LOAD STREAM
  # A load to bank 0 in every cycle still lets its passed interval write its 40 lines within 10,000 cycles.
  "+test=traces +trace=load_stream/bank0.txt +steady_partners +load_stream_bound=10000",
  # A load to bank 3 in every cycle still lets its passed interval write its 40 lines within 10,000 cycles.
  "+test=traces +trace=load_stream/bank3.txt +steady_partners +load_stream_bound=10000",
  # With a store of the next interval to bank 0 in every 17th request of the stream, the lines still drain in time.
  "+test=traces +trace=load_stream/bank0_store_every17.txt +steady_partners +load_stream_bound=10000",
  # STORE MIX
  # With 40% stores over all banks, the port is ready in 99.9% of offered cycles and lines drain in 2.0 cycles.
  "+test=traces +trace=store_mix/mix40_seed1.txt +steady_partners +store_mix=40",
  # With 60% stores over all banks, the port is ready in 99.9% of offered cycles and lines drain in 2.0 cycles.
  "+test=traces +trace=store_mix/mix60_seed1.txt +steady_partners +store_mix=60",
  # With 80% stores over all banks, the port is ready in 99.9% of offered cycles and lines drain in 2.0 cycles.
  "+test=traces +trace=store_mix/mix80_seed1.txt +steady_partners +store_mix=80",
  # With stores alone over all banks, the port is ready in 99.9% of offered cycles and lines drain in 2.0 cycles.
  "+test=traces +trace=store_mix/mix100_seed1.txt +steady_partners +store_mix=100"
]

# REQUEST RATE
# A request in every cycle, spread over the banks, on nine seeds a run: each run fails on a seed under
# 99.9%, over 2.0 cycles a line or at a load latency other than 8.
[[extra_bench]]
top = "stq_rate_tb"
files = ["tests/cases/request_rate/stq_rate_pkg.sv", "tests/cases/request_rate/stq_rate_core.sv",
         "tests/cases/request_rate/stq_rate_checker.sv", "tests/cases/request_rate/stq_rate_axi_slave.sv",
         "tests/cases/request_rate/stq_rate_ahb_reader.sv", "tests/cases/request_rate/stq_rate_tb.sv"]
plusargs = [
  "+mix=40 +seeds=9",
  "+mix=60 +seeds=9",
  "+mix=80 +seeds=9",
  "+mix=100 +seeds=9",
  # Every interval rewrites the same lines, so each first store to a line is seeded from the older version.
  "+mix=100 +seeds=9 +same_lines",
  # The same with two stores to each line, so a line drains every two requests, as the drain rate allows.
  "+mix=100 +seeds=9 +per_line=2 +same_lines"
]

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
names = ["m_axi_awid", "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_awlock", "m_axi_wlast"]
reason = "every write is a single 128-bit beat with one ID and unlocked, so that the memory controller keeps the order"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the register map decodes haddr[7:0] and ignores the rest of the address"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the widest writable fields are CTRL[10:0], QOS[11:0] and the ten COUNT_CLEAR bits, so no register takes write data above bit 11"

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
input_ns = [0.0, 2.5]          # the tester drives the reset while test_mode bypasses its synchronizer; it also feeds the AHB-Lite front end's crossing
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
