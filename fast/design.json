{
  "top": "slx_top",
  "files": [
    "rtl/slx_clock_gate.sv",
    "rtl/slx_sync.sv",
    "rtl/slx_reset_sync.sv",
    "rtl/slx_sram_bank.sv",
    "rtl/slx_sram_tmpl.sv",
    "rtl/slx_in.sv",
    "rtl/slx_cfg.sv",
    "rtl/slx_ctrl.sv",
    "rtl/slx_fb.sv",
    "rtl/slx_tmem.sv",
    "rtl/slx_trk_lanes.sv",
    "rtl/slx_trk_min.sv",
    "rtl/slx_trk_frac.sv",
    "rtl/slx_trk_cut.sv",
    "rtl/slx_trk.sv",
    "rtl/slx_pose.sv",
    "rtl/slx_map.sv",
    "rtl/slx_out.sv",
    "rtl/slx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.917, "target_ns": 0.917},
    {"port": "clk_disp", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_disp_n", "active": "low", "sync": false}],
  "bench": {
    "top": "slx_tb",
    "files": ["build/bench/tb/slx_model.sv", "build/bench/tb/slx_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=identity", "+test=backpressure", "+test=match", "+test=reset_core",
                 "+test=reset_disp", "+test=still_scene", "+test=still_flat", "+test=drift"]
  },
  "spec": "doc/plan.rst",
  "model": "build/bench/tb/slx_model.sv",
  "macros": ["fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/slx_func.sdc"]},
  "goal": {"figure": "slice_cycles", "claimed": 8192},
  "lineage": {"kind": "own", "documents": []}
}
