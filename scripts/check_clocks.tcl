# Clock slew, insertion delay and skew of one mode at one corner

set failures 0
proc fail { message } {
  puts "clocks: FAIL $message"
  incr ::failures
}

# Anything that cannot be read ends the check as a failure
proc must { what script } {
  if { [catch { uplevel 1 $script } message] } {
    puts "clocks: FAIL cannot read $what: $message"
    exit 1
  }
}

foreach name {FLOW_HOME CLOCKS_DEF CLOCKS_SDC CLOCKS_MODE CLOCKS_CORNER
              CLOCK_SLEW_LIMIT_PS CLOCK_LATENCY_LIMIT_PS CLOCK_SKEW_LIMIT_PS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    must $name { error "$name is not set" }
  }
}
set mode $::env(CLOCKS_MODE)
set corner $::env(CLOCKS_CORNER)
set slew_limit $::env(CLOCK_SLEW_LIMIT_PS)
set latency_limit $::env(CLOCK_LATENCY_LIMIT_PS)
set skew_limit $::env(CLOCK_SKEW_LIMIT_PS)
set label "$mode $corner"

# Libraries
# RVT is read first, so the time unit is the kit's picosecond and not the
# nanosecond of the macro views.
set platform $::env(FLOW_HOME)/platforms/asap7
switch -- $corner {
  slow { set process SS }
  fast { set process FF }
  default { must CLOCKS_CORNER { error "unknown corner $corner" } }
}
must LEF {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeram7_128x64.lef
}
# The kit's output-pin timing groups are known and harmless
suppress_message STA 1212
must Liberty {
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${process}_nldm_2*.lib*]]
      read_liberty [lindex $files 0]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
}

# Layout and parasitics
must $::env(CLOCKS_DEF) {
  if { ![file readable $::env(CLOCKS_DEF)] } {
    error "no such file"
  }
  read_def $::env(CLOCKS_DEF)
}
if { [info exists ::env(CLOCKS_SPEF)] && $::env(CLOCKS_SPEF) ne "" } {
  must $::env(CLOCKS_SPEF) {
    if { ![file readable $::env(CLOCKS_SPEF)] } {
      error "no such file"
    }
    read_spef $::env(CLOCKS_SPEF)
  }
  set parasitics "extracted"
} elseif { [info exists ::env(CLOCKS_ESTIMATE)] && $::env(CLOCKS_ESTIMATE) eq "1" } {
  # Placement estimates serve only to debug the check before routing
  must "layer RC" {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }
  set parasitics "estimated from placement, not a sign-off figure"
} else {
  must CLOCKS_SPEF { error "no parasitics given (CLOCKS_SPEF, or CLOCKS_ESTIMATE=1 to debug)" }
}

# Constraints
# The on-chip variation derates are taken off again, so that insertion delay
# and skew are those of the tree itself.
must $::env(CLOCKS_SDC) {
  read_sdc $::env(CLOCKS_SDC)
}
unset_timing_derate
set_propagated_clock [all_clocks]

# In shift mode test_mode holds every clock gate open, and the timer then
# passes no edge through the gate at all. The gate's clock-to-output arc does
# not depend on its test enable, so the case analysis on test_mode is lifted
# for this check, and the rest of the mode's constraints stay.
if { $mode eq "shift" } {
  must "test_mode" {
    unset_case_analysis [get_ports test_mode]
  }
  puts "clocks: $label: case analysis on test_mode lifted, so that edges pass the open clock gates"
}
puts "clocks: $label: [file tail $::env(CLOCKS_DEF)], parasitics $parasitics"

# Clock network
# Each clock port is traced through buffers, inverters and clock gates to the
# clock pins of registers and macros. Every pin on the way is a network pin,
# and the number of inversions gives the source edge of each register.
proc is_tree_cell { master } {
  return [regexp {^(BUF|HB|INV|CKINV|ICG)} $master]
}

proc is_falling_register { master } {
  return [regexp {^(DFFL|SDFL|DLL)} $master]
}

set network_pins {}
set registers {}
set others {}
foreach port_name {clk_core clk_disp} {
  set port [get_ports -quiet $port_name]
  if { $port eq "" } {
    must $port_name { error "no such port" }
  }
  set net [get_nets -quiet $port_name]
  if { $net eq "" } {
    must $port_name { error "no net on the port" }
  }
  set queue [list [list $net 0]]
  set visited {}
  while { [llength $queue] } {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if { [dict exists $visited [get_full_name $net]] } {
      continue
    }
    dict set visited [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
      lappend network_pins $pin
      if { [get_property $pin direction] ne "input" } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if { [is_tree_cell $master] } {
        set next [expr { [string match *INV* $master] ? !$inverted : $inverted }]
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
          set out_net [get_nets -quiet -of_objects $out]
          if { $out_net ne "" } {
            lappend queue [list $out_net $next]
          }
        }
      } elseif { [get_property $pin is_register_clock] } {
        set macro [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
        lappend registers [list $pin $port_name $inverted [is_falling_register $master] $macro]
      } else {
        lappend others $pin
      }
    }
  }
}
if { ![llength $registers] } {
  must "clock network" { error "no register is clocked from clk_core or clk_disp" }
}
if { [llength $others] } {
  puts "clocks: $label: note [llength $others] clock pins of other cells, such as [get_full_name [lindex $others 0]]"
}

# Slew at every network pin
set worst_slew 0.0
set worst_slew_pin ""
set over 0
foreach pin $network_pins {
  set slew [get_property $pin slew_max]
  if { $slew eq "" } {
    must "slew of [get_full_name $pin]" { error "no slew" }
  }
  if { $slew > $worst_slew } {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
  if { $slew > $slew_limit } {
    incr over
  }
}
puts [format "clocks: %s: %d network pins, worst slew %.1f ps at %s (limit %s)" \
  $label [llength $network_pins] $worst_slew $worst_slew_pin $slew_limit]
if { $over } {
  fail [format "%s: slew over %s ps at %d clock network pins, worst %.1f ps at %s" \
    $label $slew_limit $over $worst_slew $worst_slew_pin]
}

# Insertion delay and skew per clock
# The latency of a register is the arrival of its active edge at its clock
# pin, less the time of the source edge that caused it. The SDCs give every
# clock the default waveform, so the falling source edge comes at half the
# period.
foreach clock_name {clk_core clk_disp} {
  set clock [get_clocks -quiet $clock_name]
  if { $clock eq "" } {
    must "clock $clock_name" { error "the constraints define no such clock" }
  }
  set half [expr { [get_property $clock period] / 2.0 }]
  set earliest ""
  set latest ""
  set count 0
  set macros 0
  set macro_latest ""
  set unclocked {}
  foreach entry $registers {
    lassign $entry pin port inverted falling macro
    if { $port ne $clock_name } {
      continue
    }
    set edge [expr { $falling ? "fall" : "rise" }]
    set arrival [get_property $pin arrival_max_$edge]
    if { [catch { expr { abs($arrival) < 1e9 } } finite] || !$finite } {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set latency [expr { ($falling != $inverted) ? $arrival - $half : $arrival }]
    if { $earliest eq "" || $latency < [lindex $earliest 0] } {
      set earliest [list $latency [get_full_name $pin]]
    }
    if { $latest eq "" || $latency > [lindex $latest 0] } {
      set latest [list $latency [get_full_name $pin]]
    }
    incr count
    # SRAM clock pins count as sinks, and are named in the output
    if { $macro } {
      incr macros
      if { $macro_latest eq "" || $latency > [lindex $macro_latest 0] } {
        set macro_latest [list $latency [get_full_name $pin]]
      }
    }
  }
  # A register that no edge of its clock reaches in this mode is a miss too
  if { [llength $unclocked] } {
    fail "$label $clock_name: no clock edge reaches [llength $unclocked] registers, such as [lindex $unclocked 0]"
  }
  if { !$count } {
    fail "$label: no register on $clock_name"
    continue
  }
  set skew [expr { [lindex $latest 0] - [lindex $earliest 0] }]
  puts [format "clocks: %s %s: %d sinks, insertion %.1f to %.1f ps (limit %s), skew %.1f ps (limit %s)" \
    $label $clock_name $count [lindex $earliest 0] [lindex $latest 0] $latency_limit $skew $skew_limit]
  if { $macros } {
    puts [format "clocks: %s %s: %d of the sinks are SRAM clock pins, latest %.1f ps at %s" \
      $label $clock_name $macros {*}$macro_latest]
  } else {
    puts "clocks: $label $clock_name: no SRAM clock pin among the sinks"
  }
  if { [lindex $latest 0] > $latency_limit } {
    fail [format "%s %s: insertion delay %.1f ps at %s" $label $clock_name {*}$latest]
  }
  if { $skew > $skew_limit } {
    fail [format "%s %s: skew %.1f ps between %s and %s" \
      $label $clock_name $skew [lindex $earliest 1] [lindex $latest 1]]
  }
}

if { $failures } {
  puts "clocks: $label: $failures failures"
  exit 1
}
puts "clocks: $label: passed"
exit 0
