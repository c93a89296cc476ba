{
  "top": "fbd_part",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sram_2p_512x32.v",
    "rtl/part_ctrl.v",
    "rtl/part_lane.v",
    "rtl/part_run.v",
    "rtl/part_mem.v",
    "rtl/fbd_part.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fbd_tb",
    "files": [
      "rtl/sync_2ff.v",
      "rtl/reset_sync.v",
      "rtl/sram_2p_256x32.v",
      "rtl/sram_2p_256x16.v",
      "rtl/sram_1p_256x64.v",
      "rtl/top_ingress.v",
      "rtl/top_mqueue.v",
      "rtl/label_first_free.v",
      "rtl/label_flag_select.v",
      "rtl/label_blob_merge.v",
      "rtl/label_edge_group.v",
      "rtl/label_root_map.v",
      "rtl/top_label.v",
      "rtl/top_eject.v",
      "rtl/top_ahb.v",
      "rtl/top_cdc.v",
      "rtl/top_regs.v",
      "rtl/fbd_top.v",
      "tb/fbd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=partial,idle",
      "+test=flush,pause",
      "+test=regs",
      "+test=learn,protocol",
      "+test=overload",
      "+test=edges",
      "+test=labels",
      "+test=resets",
      "+test=slowbelt",
      "+test=spacing",
      "+test=idlewrite"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fbd_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fbd_part/config.mk",
    "sdc": [
      "constraints/fbd_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}