{
  "top": "aisne_dmc",
  "files": [
    "rtl/dmc_sync.sv",
    "rtl/dmc_reset_sync.sv",
    "rtl/dmc_clock_gate.sv",
    "rtl/dmc_clock_mux.sv",
    "rtl/dmc_sram_256x32.sv",
    "rtl/dmc_sram_256x16.sv",
    "rtl/dmc_port.sv",
    "rtl/dmc_write_buffer.sv",
    "rtl/dmc_read_buffer.sv",
    "rtl/dmc_flop_buffer.sv",
    "rtl/dmc_arbiter.sv",
    "rtl/dmc_sequencer.sv",
    "rtl/dmc_write_select.sv",
    "rtl/dmc_read_fanout.sv",
    "rtl/dmc_regs_apb.sv",
    "rtl/dmc_regs_core.sv",
    "rtl/dmc_regs.sv",
    "rtl/dmc_bist.sv",
    "rtl/aisne_dmc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk0",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk1",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk2",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk3",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_aisne_dmc",
    "files": [
      "tb/tb_aisne_pkg.sv",
      "tb/tb_client.sv",
      "tb/tb_ddr2_phy.sv",
      "tb/tb_apb_master.sv",
      "tb/tb_aisne_dmc.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=chains +seed=1",
      "+test=ordering +seed=1",
      "+test=malformed +seed=1",
      "+test=core_reset +seed=1",
      "+test=apb_reset +seed=1",
      "+test=both_resets +seed=1",
      "+test=registers +seed=1",
      "+test=bist +seed=1",
      "+test=safety +seed=1",
      "+test=model +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dmc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dfi_busy_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
