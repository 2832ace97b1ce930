{
  "top": "agnomen_acu",
  "files": [
    "rtl/acu_sync.v",
    "rtl/acu_clock_gate.v",
    "rtl/acu_sram_slot.v",
    "rtl/acu_sram_context.v",
    "rtl/acu_axi_slice.v",
    "rtl/acu_walk_entry.v",
    "rtl/acu_footprint.v",
    "rtl/acu_region_slot.v",
    "rtl/acu_resolve.v",
    "rtl/acu_quarantine.v",
    "rtl/acu_order.v",
    "rtl/acu_wbuf.v",
    "rtl/acu_local_resp.v",
    "rtl/acu_cfg.v",
    "rtl/acu_ahb.v",
    "rtl/acu_syndrome.v",
    "rtl/agnomen_acu.v"
  ],
  "inc": [],
  "defines": ["ACU_QUARANTINE"],
  "clocks": [
    {"port": "clk", "period_ns": 7.3, "target_ns": 7.3},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "acu_tb",
    "files": ["tb/acu_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=decisions",
      "+test=ordering",
      "+test=wlast",
      "+test=lock",
      "+test=config",
      "+test=resets",
      "+test=syndrome",
      "+test=quarantine",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/acu_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/agnomen_acu.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
