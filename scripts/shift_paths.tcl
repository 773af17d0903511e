# Worst setup and hold paths of each path group in scan shift

source [file join [file dirname [info script]] views_load.tcl]

set sdc [views_env SHIFT_SDC]
set report [views_env SHIFT_REPORT]
set path_count [views_optional SHIFT_PATH_COUNT]
if { $path_count eq "" } {
  set path_count 10
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Full paths
report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count $path_count -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report

# One line a path
# The bounded reset and FIFO paths form the group "path delay" and ignore the
# clock latency, so their capture latency is printed but takes no part.
proc clock_name { clock } {
  if { $clock eq "NULL" || $clock eq "" } {
    return "-"
  }
  return [get_name $clock]
}

proc picoseconds { seconds } {
  format %.1f [sta::time_sta_ui $seconds]
}

puts "shift: check group slack start end launch capture arrival required capture_latency"
foreach check {max min} {
  foreach path_end [find_timing_paths -path_delay $check -group_path_count $path_count -sort_by_slack] {
    if { [$path_end is_path_delay] } {
      set group "path_delay"
    } else {
      set group [clock_name [$path_end target_clk]]
    }
    puts [join [list shift: [expr {$check eq "max" ? "setup" : "hold"}] $group \
      [picoseconds [$path_end slack]] \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]] \
      [clock_name [get_property $path_end startpoint_clock]] \
      [clock_name [get_property $path_end endpoint_clock]] \
      [picoseconds [$path_end data_arrival_time]] \
      [picoseconds [$path_end data_required_time]] \
      [picoseconds [$path_end target_clk_delay]]]]
  }
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
