{
  "top": "mra",
  "files": [
    "rtl/mra_sync.sv",
    "rtl/mra_reset_sync.sv",
    "rtl/mra_clock_mux.sv",
    "rtl/mra_clock_gate.sv",
    "rtl/mra_sram_ks.sv",
    "rtl/mra_sram_ctx.sv",
    "rtl/mra_sram_cir.sv",
    "rtl/mra_ingress.sv",
    "rtl/mra_sample_fifo.sv",
    "rtl/mra_window.sv",
    "rtl/mra_correlator.sv",
    "rtl/mra_keystream.sv",
    "rtl/mra_swap.sv",
    "rtl/mra_timestamp.sv",
    "rtl/mra_result.sv",
    "rtl/mra_host_if.sv",
    "rtl/mra_regs.sv",
    "rtl/mra.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.512,
      "target_ns": 7.512
    },
    {
      "port": "smp_clk",
      "period_ns": 8.0128,
      "target_ns": 8.0128
    },
    {
      "port": "host_clk",
      "period_ns": 16.0256,
      "target_ns": 16.0256
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mra_tb",
    "files": [
      "tb/mra_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=crossing",
      "+test=reset_smp",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_all",
      "+test=collision",
      "+test=fifo",
      "+test=records",
      "+test=boundary",
      "+test=scan",
      "+test=reset_edge"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mra_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mra_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
