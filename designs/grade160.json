{
  "top": "agnomen_acu",
  "files": [
    "build/grade160/src/rtl/acu_sync.v",
    "build/grade160/src/rtl/acu_clock_gate.v",
    "build/grade160/src/rtl/acu_sram_slot.v",
    "build/grade160/src/rtl/acu_sram_context.v",
    "build/grade160/src/rtl/acu_axi_slice.v",
    "build/grade160/src/rtl/acu_walk_entry.v",
    "build/grade160/src/rtl/acu_footprint.v",
    "build/grade160/src/rtl/acu_region_slot.v",
    "build/grade160/src/rtl/acu_resolve.v",
    "build/grade160/src/rtl/acu_quarantine.v",
    "build/grade160/src/rtl/acu_order.v",
    "build/grade160/src/rtl/acu_wbuf.v",
    "build/grade160/src/rtl/acu_local_resp.v",
    "build/grade160/src/rtl/acu_cfg.v",
    "build/grade160/src/rtl/acu_ahb.v",
    "build/grade160/src/rtl/acu_syndrome.v",
    "build/grade160/src/rtl/agnomen_acu.v"
  ],
  "inc": [],
  "defines": [
    "ACU_QUARANTINE"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acu_tb",
    "files": [
      "build/grade160/src/tb/acu_tb.sv"
    ],
    "inc": [
      "build/grade160/src/tb"
    ],
    "data": [
      "build/grade160/src/tests/cases"
    ],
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
      "+test=random +seed=2",
      "+test=flood,irq +revision=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/grade160/src/model/acu_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/grade160.mk",
    "sdc": [
      "flow/constraints/grade160.sdc"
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
