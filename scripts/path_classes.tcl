# Worst setup slack of each path class, one mode at one corner

source [file join [file dirname [info script]] views_load.tcl]

set sdc [views_env CLASSES_SDC]
set report [views_env CLASSES_REPORT]
set slack_bound [views_env CLASSES_SLACK_BOUND]
set path_limit 200000

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Classes
# A path takes the first class that matches it. Ports come first, then the
# macros' read data by its start, then everything else by the unit that holds
# its end. Paths into a macro count with the unit that drives the address.
set classes {
  ports_in     {start port}                          "input ports"
  ports_out    {end port}                            "output ports"
  sram_read    {start macro}                         "SRAM read data into the crossbar"
  map_sram     {end_macro u_map.*}                   "mapper addresses into the SRAMs"
  trk_sram     {end_macro u_trk.*}                   "tracker addresses into the SRAMs"
  fill_sram    {end_macro *}                         "fill addresses and data into the SRAMs"
  gates        {end_gate *}                          "clock-gate enables"
  lanes        {end u_trk.u_lanes.*}                 "lane adder trees"
  min          {end u_trk.u_min.* u_trk.u_frac.*}    "match minimum and fraction"
  recut        {end u_trk.u_cut.*}                   "template re-cut"
  tracker      {end u_trk.*}                         "tracker control"
  pose         {end u_pose.*}                        "pose filter"
  spares       {end spare_*}                         "spare flops (revision C's carried flags)"
  map_banks    {end u_map.map_bank_*}                "mapper bank requests"
  map_window   {end u_map.group_delay*}              "mapper window and weights"
  mapper       {end u_map.*}                         "mapper walk and output queue"
  fifo         {end u_out.*}                         "output FIFO"
  other        {end *}                               "input and configuration and control and slice buffers"
}

proc instance_name { pin } {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if { $slash < 0 } {
    return ""
  }
  return [string range $name 0 [expr {$slash - 1}]]
}

proc is_macro { pin } {
  set instance [instance_name $pin]
  if { $instance eq "" } {
    return 0
  }
  return [string match fakeram* [get_property [get_cells $instance] ref_name]]
}

proc is_gate { pin } {
  set instance [instance_name $pin]
  if { $instance eq "" } {
    return 0
  }
  return [string match ICG* [get_property [get_cells $instance] ref_name]]
}

# The path's pins run from its end back through the launching clock's tree,
# so its start is the first pin of a register or macro on the way, or a data
# port. Clock gates stand in the tree and are passed over.
proc startpoint { path } {
  set pins [lreverse [[$path path] pins]]
  set first [lindex $pins 0]
  if { [get_full_name $first] ni {clk_core clk_disp} } {
    return $first
  }
  foreach pin $pins {
    set instance [instance_name $pin]
    if { $instance ne "" && [regexp {^(DFF|SDF|ASYNC|DHL|DLL|fakeram)} [get_property [get_cells $instance] ref_name]] } {
      return $pin
    }
  }
  error "no startpoint on the path to [get_full_name [$path pin]]"
}

proc classify { start end } {
  set start_instance [instance_name $start]
  set end_instance [instance_name $end]
  foreach {key rule label} $::classes {
    set kind [lindex $rule 0]
    set patterns [lrange $rule 1 end]
    switch -- $kind {
      start {
        if { $patterns eq "port" && $start_instance eq "" } { return $key }
        if { $patterns eq "macro" && [is_macro $start] } { return $key }
      }
      end {
        if { $patterns eq "port" } {
          if { $end_instance eq "" } { return $key }
          continue
        }
        foreach pattern $patterns {
          if { [string match $pattern $end_instance] } { return $key }
        }
      }
      end_macro {
        if { [is_macro $end] } {
          foreach pattern $patterns {
            if { [string match $pattern $start_instance] } { return $key }
          }
        }
      }
      end_gate {
        if { [is_gate $end] } { return $key }
      }
    }
  }
  error "no class for [get_full_name $start] to [get_full_name $end]"
}

# Worst path to every endpoint under the bound
set paths [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 \
             -slack_max $slack_bound -sort_by_slack]
if { [llength $paths] >= $path_limit } {
  error "more than $path_limit endpoints under $slack_bound ps"
}
foreach {key rule label} $classes {
  set count($key) 0
  set failing($key) 0
}
foreach path $paths {
  set start [startpoint $path]
  set end [$path pin]
  set key [classify $start $end]
  set slack [expr {[$path slack] * 1e12}]
  incr count($key)
  if { $slack < 0 } {
    incr failing($key)
  }
  if { ![info exists worst($key)] } {
    set worst($key) $slack
    set worst_start($key) [get_full_name $start]
    set worst_end($key) [get_full_name $end]
  }
}

set output [open $report w]
puts $output "# Worst setup slack by path class, from $sdc at [string toupper $::env(VIEWS_CORNER)] (ps)"
puts $output "# Endpoints counted are those under $slack_bound ps, [llength $paths] in all."
puts $output "class,label,worst_slack_ps,endpoints_under_bound,endpoints_failing,startpoint,endpoint"
foreach {key rule label} $classes {
  if { [info exists worst($key)] } {
    puts $output [format "%s,%s,%.1f,%d,%d,%s,%s" $key $label $worst($key) $count($key) $failing($key) \
                    $worst_start($key) $worst_end($key)]
  } else {
    puts $output [format "%s,%s,>%s,0,0,," $key $label $slack_bound]
  }
}

# Paths from each input port that CLASSES_PORTS names, whatever their end
foreach port_name [expr { [info exists ::env(CLASSES_PORTS)] ? $::env(CLASSES_PORTS) : {} }] {
  set path [lindex [find_timing_paths -path_delay max -from [get_ports $port_name] -sort_by_slack] 0]
  if { $path eq "" } {
    error "no timed path from $port_name"
  }
  puts $output [format "from_%s,paths from %s,%.1f,,,%s,%s" $port_name $port_name \
                  [expr {[$path slack] * 1e12}] $port_name [get_full_name [$path pin]]]
}
close $output
puts "Wrote $report"
