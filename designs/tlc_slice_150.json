{
  "top": "tlc_slice",
  "files": [
    "rtl/tlc_slice.v",
    "rtl/tlc_slice_ports.v",
    "rtl/tlc_code_history.v",
    "rtl/tlc_lane.v",
    "rtl/tlc_tap_engine.v",
    "rtl/tlc_tap_bank.v",
    "rtl/tlc_replica_tree.v",
    "rtl/tlc_tap_ram.v",
    "rtl/tlc_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tlc_tb",
    "files": [
      "rtl/tlc.v",
      "rtl/tlc_reset.v",
      "rtl/tlc_sync.v",
      "rtl/tlc_reg_port.v",
      "rtl/tlc_reg_file.v",
      "rtl/tlc_revision.v",
      "rtl/tlc_frame_ctrl.v",
      "rtl/tlc_code_gen.v",
      "rtl/tlc_spine.v",
      "rtl/tlc_arm_sum.v",
      "rtl/tlc_sample_in.v",
      "rtl/tlc_junction.v",
      "rtl/tlc_sample_out.v",
      "rtl/tlc_bist_ctrl.v",
      "tb/cells/sg13g2_tiehi.v",
      "tb/cells/sg13g2_tielo.v",
      "tb/tlc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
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
      "+test=resets"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/plan.rst",
  "model": "model/tlc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tlc_slice/settings.tcl",
    "sdc": [
      "constraints/tlc_slice/func_150.sdc"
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
