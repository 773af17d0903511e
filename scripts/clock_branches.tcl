# Clock arrival by branch of one clock at SS, with its earliest and latest sinks

foreach name {FLOW_HOME BRANCHES_DEF BRANCHES_SDC} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "branches: $name is not set"
    exit 1
  }
}
set clock_name [expr { [info exists ::env(BRANCHES_CLOCK)] ? $::env(BRANCHES_CLOCK) : "clk_core" }]

# Libraries
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
suppress_message STA 1212
foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# Layout and parasitics
# A stage before routing is estimated from placement, with the clock nets
# priced as M5 wires as the clock-tree script does.
read_def $::env(BRANCHES_DEF)
if { [info exists ::env(BRANCHES_SPEF)] && $::env(BRANCHES_SPEF) ne "" } {
  read_spef $::env(BRANCHES_SPEF)
  set parasitics extracted
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
read_sdc $::env(BRANCHES_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]

# OpenROAD crashes on a pin's arrival after read_spef until the timing graph
# is built, so one report builds it first.
report_worst_slack -max > /dev/null
set half [expr { [get_property [get_clocks $clock_name] period] / 2.0 }]
puts "branches: $clock_name in [file tail $::env(BRANCHES_DEF)], parasitics $parasitics, SS, no derates"

# Trace from the port
# Each queue entry is a net, its inversion and the tree cells above it. A
# branch is named by the clock gate and the pin-channel column on the way.
set sinks {}
set queue [list [list [get_nets $clock_name] 0 {}]]
while { [llength $queue] } {
  lassign [lindex $queue 0] net inverted path
  set queue [lrange $queue 1 end]
  foreach pin [get_pins -quiet -of_objects $net] {
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if { [regexp {^(BUF|HB|INV|ICG)} $master] } {
      set next [expr { [string match *INV* $master] ? !$inverted : $inverted }]
      foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        set out_net [get_nets -quiet -of_objects $out]
        if { $out_net ne "" } {
          lappend queue [list $out_net $next [concat $path [list [get_full_name $cell]]]]
        }
      }
    } elseif { [get_property $pin is_register_clock] } {
      set falling [regexp {^(DFFL|SDFL|DLL)} $master]
      set arrival [get_property $pin arrival_max_[expr { $falling ? "fall" : "rise" }]]
      if { [catch { expr { abs($arrival) < 1e9 } } finite] || !$finite } {
        continue
      }
      set latency [expr { ($falling != $inverted) ? $arrival - $half : $arrival }]
      set gate ungated
      set column tree
      foreach name $path {
        if { [regexp {^(.*)\.u_icg$} $name -> gate_name] } {
          set gate $gate_name
        }
        if { [regexp {^clkchan_([0-9]+)_.*_root$} $name -> index] } {
          set column "column $index"
        }
      }
      set location [[sta::sta_to_db_inst $cell] getLocation]
      lappend sinks [list $latency [get_full_name $pin] "$gate, $column" $path $location]
    }
  }
}
if { ![llength $sinks] } {
  puts "branches: no register is clocked from $clock_name"
  exit 1
}

# Branch table
set branches {}
foreach sink $sinks {
  dict lappend branches [lindex $sink 2] [lindex $sink 0]
}
puts [format "%-30s %6s %9s %9s %9s" branch sinks earliest mean latest]
foreach branch [lsort [dict keys $branches]] {
  set values [lsort -real [dict get $branches $branch]]
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  puts [format "%-30s %6d %9.1f %9.1f %9.1f" $branch [llength $values] [lindex $values 0] \
    [expr { $sum / [llength $values] }] [lindex $values end]]
}

# Earliest and latest sinks
set sorted [lsort -real -index 0 $sinks]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach {label group} [list earliest [lrange $sorted 0 2] latest [lrange $sorted end-2 end]] {
  foreach sink $group {
    lassign $sink latency name branch path location
    puts [format "branches: %s %.1f ps at %s (x %.0f, y %.0f um), %s" $label $latency $name \
      [expr { [lindex $location 0] / double($dbu) }] [expr { [lindex $location 1] / double($dbu) }] $branch]
    puts "  [join $path { > }]"
  }
}
set earliest [lindex $sorted 0 0]
set latest [lindex $sorted end 0]
puts [format "branches: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" \
  [llength $sinks] $earliest $latest [expr { $latest - $earliest }]]
