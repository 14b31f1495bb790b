{
  "top": "dcal",
  "files": [
    "build/metal/src/rtl/dcal_sync.sv",
    "build/metal/src/rtl/dcal_reset_sync.sv",
    "build/metal/src/rtl/dcal_clock_gate.sv",
    "build/metal/src/rtl/dcal_sram_2p_256x32.sv",
    "build/metal/src/rtl/dcal_sram_2p_256x16.sv",
    "build/metal/src/rtl/dcal_sram_1p_512x64.sv",
    "build/metal/src/rtl/dcal_probe.sv",
    "build/metal/src/rtl/dcal_align.sv",
    "build/metal/src/rtl/dcal_cancel.sv",
    "build/metal/src/rtl/dcal_lane.sv",
    "build/metal/src/rtl/dcal_hits.sv",
    "build/metal/src/rtl/dcal_update.sv",
    "build/metal/src/rtl/dcal_regs.sv",
    "build/metal/src/rtl/dcal_ring.sv",
    "build/metal/src/rtl/dcal_ctrl.sv",
    "build/metal/src/rtl/dcal.sv"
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
    "files": ["build/metal/src/tb/dcal_model.sv", "build/metal/src/tb/dcal_tb.sv"],
    "inc": ["build/metal/src/tb"],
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
      "+test=sweep +seed=10",
      "+test=errors +seed=11",
      "+test=seeds +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/metal/src/tb/dcal_model.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["eco/dcal_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
