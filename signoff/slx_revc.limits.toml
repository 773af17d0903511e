# Revision C keeps the production rules of the production-stepping ECO, with
# hold uncertainty of 10 ps at both corners. This file is included ahead of
# the locked limits, so its clock entries bind first. The data-net limit of
# 120 ps is held by revision C's constraints, which are the ECO's.

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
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
