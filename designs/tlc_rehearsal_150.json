{
  "top": "tlc",
  "files": [
    "build/eco/rtl/tlc.v",
    "build/eco/rtl/tlc_reset.v",
    "build/eco/rtl/tlc_sync.v",
    "build/eco/rtl/tlc_reg_port.v",
    "build/eco/rtl/tlc_reg_file.v",
    "build/eco/rtl/tlc_revision.v",
    "build/eco/rtl/tlc_frame_ctrl.v",
    "build/eco/rtl/tlc_code_gen.v",
    "build/eco/rtl/tlc_spine.v",
    "build/eco/rtl/tlc_arm_sum.v",
    "build/eco/rtl/tlc_sample_in.v",
    "build/eco/rtl/tlc_junction.v",
    "build/eco/rtl/tlc_sample_out.v",
    "build/eco/rtl/tlc_bist_ctrl.v",
    "build/eco/rtl/tlc_slice.v",
    "build/eco/rtl/tlc_slice_ports.v",
    "build/eco/rtl/tlc_code_history.v",
    "build/eco/rtl/tlc_lane.v",
    "build/eco/rtl/tlc_tap_engine.v",
    "build/eco/rtl/tlc_tap_bank.v",
    "build/eco/rtl/tlc_replica_tree.v",
    "build/eco/rtl/tlc_tap_ram.v",
    "build/eco/rtl/tlc_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "cfg_clk",
      "period_ns": 20,
      "target_ns": 20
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
    "top": "tlc_tb",
    "files": [
      "build/eco/tb/cells/sg13g2_tiehi.v",
      "build/eco/tb/cells/sg13g2_tielo.v",
      "build/eco/tb/tlc_tb.sv"
    ],
    "inc": [
      "build/eco/tb"
    ],
    "data": [
      "build/eco/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=profiles",
      "+test=delay_min",
      "+test=delay_max",
      "+test=saturation",
      "+test=valid_gaps",
      "+test=normalization",
      "+test=bist",
      "+test=host",
      "+test=resets",
      "+test=reset_seeds",
      "+test=reset_codes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/model/tlc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "tlc_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tlc/settings.tcl",
    "sdc": [
      "constraints/tlc/tlc_func_150.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "VLSI Implementation of a Non-Linear Feedback Shift Register for High-Speed Cryptography Applications"
    ]
  }
}
