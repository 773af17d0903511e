# Timing repair with the clock tree in place

# The constraints switch to propagated clocks and port budgets that follow
# the tree once clock_tree_built is set, so they are read again first.
set ::clock_tree_built 1
read_sdc $::env(SLX_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
