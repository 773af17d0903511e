{
  "top": "slx_top",
  "files": [
    "build/revc/rtl/slx_clock_gate.sv",
    "build/revc/rtl/slx_sync.sv",
    "build/revc/rtl/slx_reset_sync.sv",
    "build/revc/rtl/slx_sram_bank.sv",
    "build/revc/rtl/slx_sram_tmpl.sv",
    "build/revc/rtl/slx_in.sv",
    "build/revc/rtl/slx_cfg.sv",
    "build/revc/rtl/slx_ctrl.sv",
    "build/revc/rtl/slx_fb.sv",
    "build/revc/rtl/slx_tmem.sv",
    "build/revc/rtl/slx_trk_lanes.sv",
    "build/revc/rtl/slx_trk_min.sv",
    "build/revc/rtl/slx_trk_frac.sv",
    "build/revc/rtl/slx_trk_cut.sv",
    "build/revc/rtl/slx_trk.sv",
    "build/revc/rtl/slx_pose.sv",
    "build/revc/rtl/slx_map.sv",
    "build/revc/rtl/slx_out.sv",
    "build/revc/rtl/slx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_disp",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_disp_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "slx_tb",
    "files": [
      "build/revc/tb/slx_model.sv",
      "build/revc/tb/slx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=identity",
      "+test=backpressure",
      "+test=match",
      "+test=reset_core",
      "+test=reset_disp",
      "+test=still_scene",
      "+test=still_flat",
      "+test=drift",
      "+test=edge_points",
      "+test=edge_pose",
      "+test=edge_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/revc/tb/slx_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/slx_func.sdc"
    ]
  },
  "goal": {
    "figure": "slice_cycles",
    "claimed": 8192
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
