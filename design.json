{
  "top": "som_chip",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/test_mux.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x16.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/adc_capture.sv",
    "rtl/sample_fifo.sv",
    "rtl/spi_target.sv",
    "rtl/restart_ctrl.sv",
    "rtl/control_regs.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/twiddle_rom.sv",
    "rtl/twiddle_mul.sv",
    "rtl/twiddle_fixed.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_stage_sram.sv",
    "rtl/fft_stage_flops.sv",
    "rtl/fft512.sv",
    "rtl/channelizer.sv",
    "rtl/log_code.sv",
    "rtl/power_calc.sv",
    "rtl/spectral_framer.sv",
    "rtl/spectral_update.sv",
    "rtl/label_entry.sv",
    "rtl/label_table.sv",
    "rtl/labeler.sv",
    "rtl/event_queue.sv",
    "rtl/output_port.sv",
    "rtl/som_core.sv",
    "rtl/som_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "adc_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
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
    "top": "som_tb",
    "files": [
      "tb/som_stim_pkg.sv",
      "tb/som_model_pkg.sv",
      "tb/som_check_pkg.sv",
      "tb/som_spi_host.sv",
      "tb/som_adc_driver.sv",
      "tb/som_port_monitor.sv",
      "tb/som_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=busy_band",
      "+test=idle",
      "+test=spectrum_only",
      "+test=throughput",
      "+test=registers",
      "+test=resets",
      "+test=mbist",
      "+test=port_hold",
      "+test=labeler",
      "+test=table_full",
      "+test=cases",
      "+test=repairs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/som_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
