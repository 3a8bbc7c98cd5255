{
  "top": "sanidine_lrc",
  "files": [
    "rtl/lrc_pkg.sv",
    "rtl/lrc_addr_pkg.sv",
    "rtl/bond_phy.sv",
    "rtl/lrc_clock_buf.sv",
    "rtl/lrc_clock_gate.sv",
    "rtl/lrc_clock_inv.sv",
    "rtl/lrc_clock_mux.sv",
    "rtl/lrc_reset_sync.sv",
    "rtl/lrc_sync.sv",
    "rtl/lrc_tile.sv",
    "rtl/lrc_tile_bond_rx.sv",
    "rtl/lrc_tile_cfg.sv",
    "rtl/lrc_tile_freeze.sv",
    "rtl/lrc_tile_lane_checker.sv",
    "rtl/lrc_tile_lanes.sv",
    "rtl/lrc_tile_link.sv",
    "rtl/lrc_tile_prbs_gen.sv",
    "rtl/lrc_tile_remap.sv",
    "rtl/lrc_tile_rx_decode.sv",
    "rtl/lrc_tile_rx_fifo.sv",
    "rtl/lrc_tile_rx_xbar.sv",
    "rtl/lrc_tile_train_detect.sv",
    "rtl/lrc_tile_tx_path.sv",
    "rtl/lrc_tile_tx_xbar.sv",
    "rtl/lrc_tile_word_rx.sv",
    "rtl/lrc_top_apb_bridge.sv",
    "rtl/lrc_top_apb_slave.sv",
    "rtl/lrc_top_cfg_master.sv",
    "rtl/lrc_top_cfg_pipe.sv",
    "rtl/lrc_top_commit.sv",
    "rtl/lrc_top_irq.sv",
    "rtl/lrc_top_map_table.sv",
    "rtl/lrc_top_phase_gen.sv",
    "rtl/lrc_top_poller.sv",
    "rtl/lrc_top_skid.sv",
    "rtl/sanidine_lrc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "test_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb",
    "files": [
      "tb/lrc_bench_pkg.sv",
      "tb/lrc_ref_model.sv",
      "tb/lrc_partner.sv",
      "tb/tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=bond_test",
      "+test=remap",
      "+test=freeze",
      "+test=resets",
      "+test=backpressure",
      "+test=apb",
      "+test=crc_error",
      "+test=link_rules",
      "+test=repair_rules",
      "+test=mutant_checks"
    ],
    "seconds": 40
  },
  "spec": "doc/specification.rst",
  "model": "tb/lrc_ref_model.sv",
  "macros": [
    "bond_phy",
    "lrc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.tcl",
    "sdc": [
      "sdc/sanidine_lrc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rd_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
