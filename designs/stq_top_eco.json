{
  "top": "stq_top",
  "files": [
    "build/eco/src/rtl/stq_pkg.sv",
    "build/eco/src/rtl/stq_clock_gate.sv",
    "build/eco/src/rtl/stq_sync.sv",
    "build/eco/src/rtl/stq_reset_sync.sv",
    "build/eco/src/rtl/stq_reset_stage.sv",
    "build/eco/src/rtl/stq_repeater.sv",
    "build/eco/src/rtl/stq_sram_64x64.sv",
    "build/eco/src/rtl/stq_sram_256x48.sv",
    "build/eco/src/rtl/stq_bank_in.sv",
    "build/eco/src/rtl/stq_bank_index.sv",
    "build/eco/src/rtl/stq_bank_line.sv",
    "build/eco/src/rtl/stq_bank_drain.sv",
    "build/eco/src/rtl/stq_bank_ft.sv",
    "build/eco/src/rtl/stq_bank.sv",
    "build/eco/src/rtl/stq_req_port.sv",
    "build/eco/src/rtl/stq_bypass.sv",
    "build/eco/src/rtl/stq_tracker.sv",
    "build/eco/src/rtl/stq_axi_wr.sv",
    "build/eco/src/rtl/stq_ahb_slave.sv",
    "build/eco/src/rtl/stq_csr.sv",
    "build/eco/src/rtl/stq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stq_tb",
    "files": [
      "build/eco/src/tb/stq_tb_pkg.sv",
      "build/eco/src/tb/stq_tb_interval.sv",
      "build/eco/src/tb/stq_tb_model.sv",
      "build/eco/src/tb/stq_tb_core.sv",
      "build/eco/src/tb/stq_tb_checker.sv",
      "build/eco/src/tb/stq_tb_axi_slave.sv",
      "build/eco/src/tb/stq_tb_ahb_master.sv",
      "build/eco/src/tb/stq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering",
      "+test=parking",
      "+test=verdicts",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=registers",
      "+test=axi",
      "+test=random",
      "+test=traces",
      "+test=readahead"
    ],
    "seconds": 10,
    "defines": [],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/stq_tb_model.sv",
  "macros": [
    "stq_bank",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/stq_top/config.mk",
    "sdc": [
      "constraints/stq_top.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
