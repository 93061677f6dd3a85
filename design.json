{
  "top": "oleander",
  "files": [
    "rtl/oleander_pkg.sv",
    "rtl/cdc_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/lane/carry_save_tree.sv",
    "rtl/lane/prefix_adder.sv",
    "rtl/lane/booth_product.sv",
    "rtl/lane/filter_datapath.sv",
    "rtl/lane/error_squarer.sv",
    "rtl/lane/gated_register.sv",
    "rtl/lane/port_arbiter.sv",
    "rtl/lane/modulus_encoder.sv",
    "rtl/lane/rank_mapper.sv",
    "rtl/lane/spectral_shaper.sv",
    "rtl/lane/lane.sv",
    "rtl/xbar_hub.sv",
    "rtl/sram_bank.sv",
    "rtl/bank_slice.sv",
    "rtl/dispatcher.sv",
    "rtl/table_loader.sv",
    "rtl/playout_writer.sv",
    "rtl/clock_reset.sv",
    "rtl/async_fifo.sv",
    "rtl/host_if.sv",
    "rtl/tdm_tx.sv",
    "rtl/sram_playout.sv",
    "rtl/spi_slave.sv",
    "rtl/spi_regs.sv",
    "rtl/oleander_core.sv",
    "rtl/oleander.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "host_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tdm_clk",
      "period_ns": 122.0703125,
      "target_ns": 122.0703125
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "test_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "oleander_tb",
    "files": [
      "tb/host_driver.sv",
      "tb/spi_master.sv",
      "tb/highway_checker.sv",
      "tb/oleander_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=contention",
      "+test=window",
      "+test=errors",
      "+test=testmode",
      "+test=fill",
      "+test=spi_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/oleander_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/oleander/config.mk",
    "sdc": [
      "flow/constraints/oleander_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}