{
  "top": "rse_top",
  "files": [
    "rtl/rse_pkg.sv",
    "rtl/rse_reasm_pkg.sv",
    "rtl/rse_banks.sv",
    "rtl/rse_bond.sv",
    "rtl/rse_cfg.sv",
    "rtl/rse_clk.sv",
    "rtl/rse_clock_gate.sv",
    "rtl/rse_elastic_buffer.sv",
    "rtl/rse_gated_reg.sv",
    "rtl/rse_hash.sv",
    "rtl/rse_lane.sv",
    "rtl/rse_link_loss.sv",
    "rtl/rse_merge.sv",
    "rtl/rse_out.sv",
    "rtl/rse_parse.sv",
    "rtl/rse_reasm.sv",
    "rtl/rse_reasm_admit.sv",
    "rtl/rse_reasm_ageing.sv",
    "rtl/rse_reasm_first.sv",
    "rtl/rse_reasm_flow.sv",
    "rtl/rse_reasm_lost.sv",
    "rtl/rse_reasm_release.sv",
    "rtl/rse_reasm_ring.sv",
    "rtl/rse_reasm_tags.sv",
    "rtl/rse_reasm_update.sv",
    "rtl/rse_reset_sync.sv",
    "rtl/rse_rss.sv",
    "rtl/rse_rst.sv",
    "rtl/rse_sram_256x128.sv",
    "rtl/rse_sram_256x32.sv",
    "rtl/rse_sram_256x64.sv",
    "rtl/rse_sram_64x28.sv",
    "rtl/rse_staging_fifo.sv",
    "rtl/rse_stats.sv",
    "rtl/rse_sync.sv",
    "rtl/rse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "lane0_clk",
      "period_ns": 6.6007,
      "target_ns": 6.6007
    },
    {
      "port": "lane1_clk",
      "period_ns": 6.6007,
      "target_ns": 6.6007
    },
    {
      "port": "lane2_clk",
      "period_ns": 6.6007,
      "target_ns": 6.6007
    },
    {
      "port": "lane3_clk",
      "period_ns": 6.6007,
      "target_ns": 6.6007
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rse_tb",
    "files": [
      "model/rse_model.sv",
      "tb/rse_traffic.sv",
      "tb/rse_axil_master.sv",
      "tb/rse_axis_sink.sv",
      "tb/rse_lane_clock.sv",
      "tb/rse_port_driver.sv",
      "tb/rse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stress",
      "+test=idle",
      "+test=review",
      "+test=errors",
      "+test=resets",
      "+test=reset_crossings",
      "+test=lane_reset_phases",
      "+test=config",
      "+test=wake",
      "+test=errors +part=markers",
      "+test=lane_reset_phases +part=skew"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rse_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
