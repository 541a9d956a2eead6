{
  "top": "gangway_pair",
  "files": [
    "build/rev9/src/rtl/gw_sync.sv",
    "build/rev9/src/rtl/gw_reset_sync.sv",
    "build/rev9/src/rtl/gw_clock_gate.sv",
    "build/rev9/src/rtl/gw_sram_64x64.sv",
    "build/rev9/src/rtl/gw_sram_1024x64.sv",
    "build/rev9/src/rtl/gw_lane_port.sv",
    "build/rev9/src/rtl/gw_frame_in.sv",
    "build/rev9/src/rtl/gw_descan.sv",
    "build/rev9/src/rtl/gw_frame_store.sv",
    "build/rev9/src/rtl/gw_poly_filter.sv",
    "build/rev9/src/rtl/gw_coef_mem.sv",
    "build/rev9/src/rtl/gw_row_pass.sv",
    "build/rev9/src/rtl/gw_corner_turn.sv",
    "build/rev9/src/rtl/gw_col_pass.sv",
    "build/rev9/src/rtl/gw_out_stream.sv",
    "build/rev9/src/rtl/gw_cfg_port.sv",
    "build/rev9/src/rtl/gw_cfg_word.sv",
    "build/rev9/src/rtl/gw_regs.sv",
    "build/rev9/src/rtl/gangway_dcr.sv",
    "build/rev9/src/rtl/gangway_pair.sv"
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
    "top": "tb_gangway_pair",
    "files": [
      "build/rev9/src/tb/tb_gangway_pair.sv"
    ],
    "inc": [
      "build/rev9/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=pair",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stalls",
      "+test=admission",
      "+test=config",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=sustained",
      "+test=saturate"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/rev9/src/model/gangway_model.py",
  "macros": [
    "gangway_dcr",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/gangway_pair.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
