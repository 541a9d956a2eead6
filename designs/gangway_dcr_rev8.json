{
  "top": "gangway_dcr",
  "files": [
    "build/rev8/src/rtl/gw_sync.sv",
    "build/rev8/src/rtl/gw_reset_sync.sv",
    "build/rev8/src/rtl/gw_clock_gate.sv",
    "build/rev8/src/rtl/gw_sram_64x64.sv",
    "build/rev8/src/rtl/gw_sram_512x64.sv",
    "build/rev8/src/rtl/gw_lane_port.sv",
    "build/rev8/src/rtl/gw_frame_in.sv",
    "build/rev8/src/rtl/gw_descan.sv",
    "build/rev8/src/rtl/gw_frame_store.sv",
    "build/rev8/src/rtl/gw_poly_filter.sv",
    "build/rev8/src/rtl/gw_coef_mem.sv",
    "build/rev8/src/rtl/gw_row_pass.sv",
    "build/rev8/src/rtl/gw_corner_turn.sv",
    "build/rev8/src/rtl/gw_col_pass.sv",
    "build/rev8/src/rtl/gw_out_stream.sv",
    "build/rev8/src/rtl/gw_cfg_port.sv",
    "build/rev8/src/rtl/gw_cfg_word.sv",
    "build/rev8/src/rtl/gw_regs.sv",
    "build/rev8/src/rtl/gangway_dcr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_gangway_dcr",
    "files": [
      "build/rev8/src/tb/tb_gangway_dcr.sv"
    ],
    "inc": [
      "build/rev8/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=warp",
      "+test=margin",
      "+test=order",
      "+test=admission",
      "+test=config",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=sweep",
      "+test=saturate"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/rev8/src/model/gangway_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/gangway_dcr.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
