{
  "top": "dcal",
  "files": [
    "rtl/dcal_sync.sv",
    "rtl/dcal_reset_sync.sv",
    "rtl/dcal_clock_gate.sv",
    "rtl/dcal_sram_2p_256x32.sv",
    "rtl/dcal_sram_2p_256x16.sv",
    "rtl/dcal_sram_1p_512x64.sv",
    "rtl/dcal_probe.sv",
    "rtl/dcal_align.sv",
    "rtl/dcal_cancel.sv",
    "rtl/dcal_lane.sv",
    "rtl/dcal_hits.sv",
    "rtl/dcal_update.sv",
    "rtl/dcal_regs.sv",
    "rtl/dcal_ring.sv",
    "rtl/dcal_ctrl.sv",
    "rtl/dcal.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.70, "target_ns": 8.70},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dcal_tb",
    "files": ["tb/dcal_model.sv", "tb/dcal_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=forward +seed=2",
      "+test=cap,lowered_length +seed=3",
      "+test=amplitude +seed=4",
      "+test=ewls +seed=5",
      "+test=settings +seed=6",
      "+test=access,kept_refusals +seed=7",
      "+test=ring +seed=8",
      "+test=resets,ring_reset_write +seed=9",
      "+test=sweep +seed=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/dcal_model.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/dcal_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
