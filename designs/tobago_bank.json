{
  "top": "tobago_bank",
  "files": [
    "rtl/tobago_pkg.sv",
    "rtl/tobago_clock_gate.sv",
    "rtl/tobago_sram_256x64.sv",
    "rtl/tobago_sram_256x32.sv",
    "rtl/tobago_memory_collar.sv",
    "rtl/tobago_tag_compare.sv",
    "rtl/tobago_writeback_buffer.sv",
    "rtl/tobago_rmw.sv",
    "rtl/tobago_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176}
  ],
  "reset": {"port": "sync_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tobago_tb",
    "instance": "dut.u_bank_0",
    "files": [
      "rtl/tobago_clock_mux.sv",
      "rtl/tobago_reset_sync.sv",
      "rtl/tobago_history.sv",
      "rtl/tobago_hash.sv",
      "rtl/tobago_request_xbar.sv",
      "rtl/tobago_return_xbar.sv",
      "rtl/tobago_select.sv",
      "rtl/tobago_update.sv",
      "rtl/tobago_config.sv",
      "rtl/tobago_bist.sv",
      "rtl/tobago_bpu.sv",
      "model/tobago_model.sv",
      "tb/tobago_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=reset",
      "+test=backpressure",
      "+test=config",
      "+test=repair",
      "+test=visibility",
      "+test=loop",
      "+test=tables",
      "+test=buffer",
      "+test=scan",
      "+test=capture"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tobago_model.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": ["constraints/tobago_bank_func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": ["Functional Principles of Cache Memory", "Author Retrospective for The Dual Data Cache"]}
}
