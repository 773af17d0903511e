# 1.1 GHz speed grade: clk_core at 0.909 ns in func, under the production
# rules of the production-stepping ECO (10 ps of hold uncertainty at both
# corners). This file is included ahead of the locked limits, so its clock
# entries bind first. The data-net limit of 120 ps is held by the grade's
# constraints.

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_disp"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]
