{
  "top": "decoupage",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/mbist_port.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_512x64.sv",
    "rtl/async_fifo.sv",
    "rtl/video_rx.sv",
    "rtl/stream_classifier.sv",
    "rtl/config_unit.sv",
    "rtl/current_estimator.sv",
    "rtl/trunk_engine.sv",
    "rtl/correction_lane.sv",
    "rtl/correction_lanes.sv",
    "rtl/panel_tx.sv",
    "rtl/mbist_controller.sv",
    "rtl/decoupage_core.sv",
    "rtl/decoupage.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "CLK_CORE", "period_ns": 8.474, "target_ns": 8.474},
    {"port": "VIN_CLK", "period_ns": 12.5, "target_ns": 12.5}
  ],
  "reset": {"port": "RESET_N", "active": "low", "sync": false},
  "bench": {
    "top": "decoupage_tb",
    "files": ["tb/decoupage_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_pin",
      "+test=reset_core",
      "+test=reset_pixel",
      "+test=packets",
      "+test=overrun",
      "+test=extremes",
      "+test=fifo_full",
      "+test=bank_invalidate",
      "+test=mbist",
      "+test=mbist +sram_fault=u_lut_g:u_win1 +sram_fault_zero=u_tot0 +sram_coupling=u_lut_r",
      "+test=mbist +sram_fault=u_lut_b:u_tot1 +sram_fault_zero=u_ofs +sram_coupling=u_win0"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/decoupage_model.py",
  "macros": ["RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/decoupage_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
