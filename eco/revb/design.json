{
  "top": "slx_top",
  "files": [
    "build/revb/rtl/slx_clock_gate.sv",
    "build/revb/rtl/slx_sync.sv",
    "build/revb/rtl/slx_reset_sync.sv",
    "build/revb/rtl/slx_sram_bank.sv",
    "build/revb/rtl/slx_sram_tmpl.sv",
    "build/revb/rtl/slx_in.sv",
    "build/revb/rtl/slx_cfg.sv",
    "build/revb/rtl/slx_ctrl.sv",
    "build/revb/rtl/slx_fb.sv",
    "build/revb/rtl/slx_tmem.sv",
    "build/revb/rtl/slx_trk_lanes.sv",
    "build/revb/rtl/slx_trk_min.sv",
    "build/revb/rtl/slx_trk_frac.sv",
    "build/revb/rtl/slx_trk_cut.sv",
    "build/revb/rtl/slx_trk.sv",
    "build/revb/rtl/slx_pose.sv",
    "build/revb/rtl/slx_map.sv",
    "build/revb/rtl/slx_out.sv",
    "build/revb/rtl/slx_top.sv"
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
      "build/revb/tb/slx_model.sv",
      "build/revb/tb/slx_tb.sv"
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
  "model": "build/revb/tb/slx_model.sv",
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
