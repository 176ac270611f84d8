{
  "top": "craterlet",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/spi_reset.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/mbist_collar.sv",
    "rtl/sram_256x48.sv",
    "rtl/async_fifo.sv",
    "rtl/bus_in.sv",
    "rtl/tsi_write.sv",
    "rtl/tsi_read.sv",
    "rtl/tsi_lane.sv",
    "rtl/cm_lookup.sv",
    "rtl/poh_insert.sv",
    "rtl/line_out.sv",
    "rtl/mf_count.sv",
    "rtl/commit_ctrl.sv",
    "rtl/core_regs.sv",
    "rtl/spi_port.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/craterlet_core.sv",
    "rtl/craterlet.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.5188, "target_ns": 7.5188},
    {"port": "sys_clk", "period_ns": 12.8601, "target_ns": 12.8601},
    {"port": "spi_sck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "craterlet_tb",
    "files": ["tb/craterlet_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload +core_phase_ps=2900 +core_ppm=4000 +boundary=000",
      "+test=workload +core_phase_ps=5300 +core_ppm=-4000 +boundary=a00",
      "+test=requests",
      "+test=low_order",
      "+test=bist",
      "+test=soft_reset",
      "+test=chip_reset",
      "+test=moved_fp",
      "+test=reset_fp",
      "+test=bist_fault +sram_fault=u_tsi_a.u_ram0,u_tsi_a.u_ram1,u_tsi_b.u_ram0,u_tsi_b.u_ram1,u_cm_bank0,u_cm_bank1",
      "+test=ingress_overflow"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/craterlet_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "throughput_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
