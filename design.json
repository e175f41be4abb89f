{
  "top": "dmc_top",
  "files": [
    "rtl/dmc_pkg.sv",
    "rtl/dmc_arbiter.sv",
    "rtl/dmc_clock_gate.sv",
    "rtl/dmc_clock_gate_clear.sv",
    "rtl/dmc_clock_mux.sv",
    "rtl/dmc_cmd_fifo.sv",
    "rtl/dmc_config.sv",
    "rtl/dmc_cpg.sv",
    "rtl/dmc_credit.sv",
    "rtl/dmc_link.sv",
    "rtl/dmc_phy_if.sv",
    "rtl/dmc_port.sv",
    "rtl/dmc_rbuf.sv",
    "rtl/dmc_refresh.sv",
    "rtl/dmc_reset_catch.sv",
    "rtl/dmc_reset_sync.sv",
    "rtl/dmc_sched.sv",
    "rtl/dmc_sram.sv",
    "rtl/dmc_sync.sv",
    "rtl/dmc_top.sv",
    "rtl/dmc_wbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core_src",
      "period_ns": 7.1429,
      "target_ns": 7.1429
    },
    {
      "port": "clk_mem_src",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_safe",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mem_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmc_tb",
    "files": [
      "tb/dmc_tb_pkg.sv",
      "tb/chip_clock_mux.sv",
      "tb/sdram_model.sv",
      "tb/phy_model.sv",
      "tb/port_agent.sv",
      "tb/dmc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=config",
      "+test=errors",
      "+test=core_reset",
      "+test=mem_reset",
      "+test=both_resets +seed=3",
      "+test=safe",
      "+test=switch",
      "+test=capture"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dmc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": {
    "figure": "bench_read64_interval_clocks",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
