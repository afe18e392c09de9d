{
  "top": "som_chip",
  "files": [
    "build/frame_irq/src/rtl/sync_2ff.sv",
    "build/frame_irq/src/rtl/reset_sync.sv",
    "build/frame_irq/src/rtl/clock_gate.sv",
    "build/frame_irq/src/rtl/clock_mux.sv",
    "build/frame_irq/src/rtl/test_mux.sv",
    "build/frame_irq/src/rtl/sram_512x32.sv",
    "build/frame_irq/src/rtl/sram_512x64.sv",
    "build/frame_irq/src/rtl/sram_512x16.sv",
    "build/frame_irq/src/rtl/sram_256x32.sv",
    "build/frame_irq/src/rtl/sram_256x64.sv",
    "build/frame_irq/src/rtl/sram_64x64.sv",
    "build/frame_irq/src/rtl/adc_capture.sv",
    "build/frame_irq/src/rtl/sample_fifo.sv",
    "build/frame_irq/src/rtl/spi_target.sv",
    "build/frame_irq/src/rtl/restart_ctrl.sv",
    "build/frame_irq/src/rtl/control_regs.sv",
    "build/frame_irq/src/rtl/mbist_ctrl.sv",
    "build/frame_irq/src/rtl/twiddle_rom.sv",
    "build/frame_irq/src/rtl/twiddle_mul.sv",
    "build/frame_irq/src/rtl/twiddle_fixed.sv",
    "build/frame_irq/src/rtl/fft_butterfly.sv",
    "build/frame_irq/src/rtl/fft_stage_sram.sv",
    "build/frame_irq/src/rtl/fft_stage_flops.sv",
    "build/frame_irq/src/rtl/fft512.sv",
    "build/frame_irq/src/rtl/channelizer.sv",
    "build/frame_irq/src/rtl/log_code.sv",
    "build/frame_irq/src/rtl/power_calc.sv",
    "build/frame_irq/src/rtl/spectral_framer.sv",
    "build/frame_irq/src/rtl/spectral_update.sv",
    "build/frame_irq/src/rtl/label_entry.sv",
    "build/frame_irq/src/rtl/label_table.sv",
    "build/frame_irq/src/rtl/labeler.sv",
    "build/frame_irq/src/rtl/event_queue.sv",
    "build/frame_irq/src/rtl/output_port.sv",
    "build/frame_irq/src/rtl/som_core.sv",
    "build/frame_irq/src/rtl/som_chip.sv"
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
      "build/frame_irq/src/tb/som_stim_pkg.sv",
      "build/frame_irq/src/tb/som_model_pkg.sv",
      "build/frame_irq/src/tb/som_check_pkg.sv",
      "build/frame_irq/src/tb/som_spi_host.sv",
      "build/frame_irq/src/tb/som_adc_driver.sv",
      "build/frame_irq/src/tb/som_port_monitor.sv",
      "build/frame_irq/src/tb/som_tb.sv"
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
      "+test=cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/frame_irq/src/tb/som_model_pkg.sv",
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
