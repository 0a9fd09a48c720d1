{
  "top": "stq_top",
  "files": [
    "rtl/stq_pkg.sv",
    "rtl/stq_clock_gate.sv",
    "rtl/stq_sync.sv",
    "rtl/stq_reset_sync.sv",
    "rtl/stq_reset_stage.sv",
    "rtl/stq_repeater.sv",
    "rtl/stq_sram_64x64.sv",
    "rtl/stq_sram_256x48.sv",
    "rtl/stq_bank_in.sv",
    "rtl/stq_bank_index.sv",
    "rtl/stq_bank_line.sv",
    "rtl/stq_bank_drain.sv",
    "rtl/stq_bank_ft.sv",
    "rtl/stq_bank.sv",
    "rtl/stq_req_port.sv",
    "rtl/stq_bypass.sv",
    "rtl/stq_tracker.sv",
    "rtl/stq_axi_wr.sv",
    "rtl/stq_ahb_slave.sv",
    "rtl/stq_csr.sv",
    "rtl/stq_top.sv"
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
      "tb/stq_tb_pkg.sv",
      "tb/stq_tb_interval.sv",
      "tb/stq_tb_model.sv",
      "tb/stq_tb_core.sv",
      "tb/stq_tb_checker.sv",
      "tb/stq_tb_axi_slave.sv",
      "tb/stq_tb_ahb_master.sv",
      "tb/stq_tb.sv"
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
  "model": "tb/stq_tb_model.sv",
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
