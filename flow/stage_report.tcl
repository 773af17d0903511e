# DEF, netlist and slow-corner timing of one saved stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE_SDC)

set def_file $::env(RESULTS_DIR)/$::env(STAGE).def
write_def $def_file
write_verilog $::env(RESULTS_DIR)/$::env(STAGE).v
puts "Wrote $def_file"

if { [llength [get_cells -quiet -hierarchical *]] && [env_var_equals STAGE_TIMING 1] } {
  estimate_parasitics -placement
  set report $::env(REPORTS_DIR)/$::env(STAGE)_timing.rpt
  report_design_area > $report
  set file [open $report a]
  puts $file "slow corner, setup"
  close $file
  report_worst_slack -max -digits 1 >> $report
  report_tns -max -digits 1 >> $report
  report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 \
    -fields {capacitance slew fanout} >> $report
  report_checks -path_delay max -scenes slow -group_path_count 100 -format end \
    -digits 1 >> $report
  puts "Wrote $report"
}
