{
  "top": "sorter_chip",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/scan_out_mux.sv",
    "rtl/mbist_collar.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x48.sv",
    "rtl/cam_capture.sv",
    "rtl/cam_fifo.sv",
    "rtl/pixel_split.sv",
    "rtl/classifier.sv",
    "rtl/run_encoder.sv",
    "rtl/run_linker.sv",
    "rtl/view_pipe.sv",
    "rtl/timebase.sv",
    "rtl/pairing.sv",
    "rtl/event_queue.sv",
    "rtl/valve_driver.sv",
    "rtl/spi_slave.sv",
    "rtl/regs.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/sorter_core.sv",
    "rtl/sorter_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "cam_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "jtag_tck", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "jtag_trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sorter_tb",
    "files": ["tb/sorter_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=linker",
      "+test=pairing",
      "+test=queue",
      "+test=spi",
      "+test=bist",
      "+test=bist_fault +sram_fault=u_view_a.u_ct",
      "+test=bist_fault +sram_fault=u_view_b.u_lb1",
      "+test=bist_fault +sram_fault=u_view_b.u_ot",
      "+test=resets",
      "+test=resets_bist",
      "+test=gaps"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sorter_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
