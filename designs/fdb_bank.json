{
  "top": "fdb_bank",
  "files": [
    "rtl/fdb_pkg.sv",
    "rtl/fdb_sram_512x64.sv",
    "rtl/fdb_clock_gate.sv",
    "rtl/fdb_bank_queue.sv",
    "rtl/fdb_bank_arbiter.sv",
    "rtl/fdb_bank_pipe.sv",
    "rtl/fdb_bank.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.0, "target_ns": 8.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "fdb_tb",
    "files": [
      "rtl/fdb_reset_sync.sv",
      "rtl/fdb_fb_station.sv",
      "rtl/fdb_port.sv",
      "rtl/fdb_port_context.sv",
      "rtl/fdb_port_counters.sv",
      "rtl/fdb_port_delay.sv",
      "rtl/fdb_port_issue.sv",
      "rtl/fdb_port_output.sv",
      "rtl/fdb_port_parser.sv",
      "rtl/fdb_port_readbuf.sv",
      "rtl/fdb_port_write.sv",
      "rtl/fdb_xbar.sv",
      "rtl/fdb_mgmt.sv",
      "rtl/fdb_top.sv",
      "tb/fdb_tb_pkg.sv",
      "tb/fdb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=instep",
      "+test=ordering",
      "+test=pairs",
      "+test=short",
      "+test=reset",
      "+test=host",
      "+test=errors",
      "+test=conflict",
      "+test=stagger",
      "+test=cuts"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/fdb_tb_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/fdb_bank.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
