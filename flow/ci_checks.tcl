# Constraint and supply checks on a placed stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE_SDC)
set failures 0

# Constraints that match nothing
# The object queries are wrapped while the constraints are read again, and
# every empty answer without -quiet is counted.
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query original_$query
  proc $query { args } [string map [list QUERY $query] {
    set found [original_QUERY {*}$args]
    if { ![llength $found] && [lsearch -exact $args -quiet] < 0 } {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(SLX_SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename original_$query $query
}
foreach query $::empty_queries {
  puts "Constraint matches nothing: $query"
}
incr failures [llength $::empty_queries]

# Unconstrained endpoints
# Register and macro data pins, clock gate enables and output ports must all
# have a setup check. The test pins (SE and SI of the scan flops, SE of the
# clock gates) are held by case analysis in this mode and are left out, and so
# is scan_out, which carries a chain only in shift and is timed there.
estimate_parasitics -placement
set endpoints {}
foreach port [all_outputs] {
  if { ![string match scan_out* [get_name $port]] } {
    lappend endpoints $port
  }
}
foreach pin [all_registers -data_pins] {
  if { [get_name $pin] ni {SE SI} } {
    lappend endpoints $pin
  }
}
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if { [string match ICG* $master] } {
    lappend endpoints {*}[get_pins -of_objects $inst -filter {direction == input && name == ENA}]
  } elseif { [string match fakeram* $master] } {
    lappend endpoints {*}[get_pins -of_objects $inst -filter {direction == input && name != clk}]
  }
}
# A pin tied to a constant has no path to time. It is listed but not counted.
proc tied { pin } {
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach driver [get_pins -quiet -of_objects $net -filter {direction == output}] {
      if { [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]] } {
        return 1
      }
    }
  }
  return 0
}

set unconstrained 0
set constant 0
foreach pin [lsort -unique $endpoints] {
  set slack [get_property $pin slack_max]
  if { $slack eq "INF" || $slack > 1e20 } {
    if { [tied $pin] } {
      puts "Constant endpoint: [get_full_name $pin]"
      incr constant
      continue
    }
    if { $unconstrained < 20 } {
      puts "Unconstrained endpoint: [get_full_name $pin]"
    }
    incr unconstrained
  }
}
puts "Endpoints: [llength [lsort -unique $endpoints]], $unconstrained unconstrained, $constant constant"
incr failures $unconstrained

# Supplies
# Every cell and macro has both supply pins on their nets, and each net passes
# the grid check.
set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      if { $open_supplies < 20 } {
        puts "Unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open_supplies
    }
  }
}
incr failures $open_supplies
foreach net {VDD VSS} {
  if { [catch { check_power_grid -floorplanning -net $net } message] } {
    puts "Supply $net fails the grid check: $message"
    incr failures
  }
}

# Macros
# Each is fixed in place inside the core and overlaps no other macro.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set problems {}
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
       [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] } {
    lappend problems "outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend problems "overlaps [$other getName]"
    }
  }
  if { [llength $problems] } {
    puts "Illegal macro: [$inst getName]: [join $problems {, }]"
    incr illegal
  }
}
puts "Macros: [llength $macros], $illegal illegal"
incr failures $illegal

puts "Checks: $failures failures"
if { $failures } {
  exit 1
}
