{
  "top": "helena_vce",
  "files": [
    "rtl/vce_pkg.sv",
    "rtl/vce_sync.sv",
    "rtl/vce_reset_sync.sv",
    "rtl/vce_clock_gate.sv",
    "rtl/vce_tie_bit.sv",
    "rtl/vce_sram_2p_1024x32.sv",
    "rtl/vce_sram_2p_256x32.sv",
    "rtl/vce_sram_1p_256x16.sv",
    "rtl/vce_rx_frontend.sv",
    "rtl/vce_rx_fifo.sv",
    "rtl/vce_link_monitor.sv",
    "rtl/vce_classifier.sv",
    "rtl/vce_slow_drain.sv",
    "rtl/vce_buf_write.sv",
    "rtl/vce_buffer.sv",
    "rtl/vce_desc_queue.sv",
    "rtl/vce_scheduler.sv",
    "rtl/vce_tx.sv",
    "rtl/vce_csr.sv",
    "rtl/vce_reg_port.sv",
    "rtl/vce_clock_ctrl.sv",
    "rtl/helena_vce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.411,
      "target_ns": 9.411
    },
    {
      "port": "rx_clk",
      "period_ns": 9.41,
      "target_ns": 9.41
    },
    {
      "port": "reg_clk",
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
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "helena_vce_tb",
    "files": [
      "tb/model/vce_model_pkg.sv",
      "tb/vce_tb_scoreboard.sv",
      "tb/vce_tb_neighbor.sv",
      "tb/vce_tb_xbar_sink.sv",
      "tb/vce_tb_xbar_source.sv",
      "tb/vce_tb_reg_driver.sv",
      "tb/vce_tb_buffer_reads.sv",
      "tb/helena_vce_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "defines": {
      "VCE_TOP": "helena_vce",
      "VCE_ID": "1447249201",
      "VCE_BASE_REVISION": "23",
      "VCE_METAL_REVISION": "0"
    },
    "data": [],
    "seconds": 8,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=stop_restart +seed=1",
      "+test=resets +seed=1",
      "+test=slow_drain +seed=1",
      "+test=errors +seed=1",
      "+test=collisions +seed=1",
      "+test=regions +seed=1",
      "+test=ppm +seed=1",
      "+test=transmit +seed=1",
      "+test=registers +seed=1",
      "+test=sd_table +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/model/vce_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/helena_vce.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
