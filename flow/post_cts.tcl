# Timing repair with the clock tree in place

# The constraints switch to propagated clocks and port budgets that follow
# the tree once clock_tree_built is set, so they are read again first. The
# layout copy leaves the test pins free, so scan_en gets its buffer tree here.
set ::clock_tree_built 1
read_sdc $::env(SLX_FLOW_SDC_FILE)
estimate_parasitics -placement

repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

# Clock report
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/4_cts_clocks.rpt
file delete $report
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -digits 1 >> $report
  report_clock_skew -scenes $scene -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
