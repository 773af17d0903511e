# A [frozen] table that names no removed cell, for the check that compares
# revision B's table with its patch

[frozen]
start = "build/revb/start.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "new registers only"
except = ["u_map.edge_mode$_DFFE_PP_"]
