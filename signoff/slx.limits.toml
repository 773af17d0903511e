kind = "block"
kit = "asap7"
cells = 60600

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 0.160

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "clk_disp"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "pose_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 6.0
macro_mw.fakeram7_128x64 = 3.0

[[goal]]
figure = "bench_slice_cycles"
max = 8192

[[goal]]
figure = "die_area_um2"
max = 45000
