# Timing model of the routed block in one mode at one corner

source [file join [file dirname [info script]] views_load.tcl]

# The constraints have no set_driving_cell: the model would count that
# driver's delay at the clock port into every arc, and the top adds its own.
set sdc [views_env VIEWS_SDC]
read_sdc $sdc
set_propagated_clock [all_clocks]

set corner [string tolower [views_env VIEWS_CORNER]]
set mode [views_env VIEWS_MODE]
set raw_lib [views_env VIEWS_RAW_LIB]
write_timing_model -library_name slx_top_${mode}_$corner -cell_name slx_top $raw_lib

# Derates of the mode
# The writer puts the derates into the setup and hold arcs, but writes the
# clock-to-output and clock tree delays nominal. We scale the late copy of
# each of those by the larger of the late cell and net derates, and the early
# copy (the group with an sdf_cond) by the smaller of the early ones. The macros' own derates reach only the setup and hold arcs, which the
# writer times. A derate of any other form stops the script, because we could
# not carry it into the arcs.
set input [open $sdc]
set sdc_lines [split [read $input] \n]
close $input
set derates {early {} late {}}
foreach line $sdc_lines {
  if { ![regexp {^\s*set_timing_derate\s} $line] } {
    continue
  }
  if { [regexp {^\s*set_timing_derate\s+-(early|late)\s+-(?:cell|net)_delay\s+([0-9.]+)\s*$} $line -> side factor] } {
    dict lappend derates $side $factor
  } elseif { ![regexp {^\s*set_timing_derate\s+-(early|late)\s+-cell_delay\s+[0-9.]+\s+\[get_lib_cells\s+\*/fakeram\*\]\s*$} \
                  $line] } {
    error "cannot carry this derate into the model: $line"
  }
}
if { [llength [dict get $derates early]] != 2 || [llength [dict get $derates late]] != 2 } {
  error "$sdc needs one early and one late derate each on cells and nets"
}
set late [tcl::mathfunc::max {*}[dict get $derates late]]
set early [tcl::mathfunc::min {*}[dict get $derates early]]

# A port path through a macro would need the macros' wider derate. None
# passes through one today, so that case stops the script.
foreach cell [get_cells [get_fanin -to [all_outputs] -flat -only_cells]] {
  if { [get_property $cell is_macro] } {
    error "the path to an output passes through the macro [get_full_name $cell]"
  }
}

# Inputs bounded without a clock
# The reset pins are bounded by set_max_delay -ignore_clock_latency, but the
# writer turns that bound into a setup arc to the clock and so takes the
# register's clock latency off it. We add back the latest early arrival of
# the clock's active edge at any of its flops, which makes the arc at least
# as long as the block's own path. The macros are left out, because no reset
# pin reaches one.
set clock_names [lmap clock [all_clocks] { get_name $clock }]
set unclocked {}
foreach port [get_ports -filter {direction == input}] {
  set name [get_full_name $port]
  if { $name in $clock_names } {
    continue
  }
  set path [find_timing_paths -from $port -path_delay max -group_path_count 1]
  if { $path ne "" && [get_property $path startpoint_clock] eq "" } {
    lappend unclocked $name
  }
}
set latency {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set half [expr { [get_property $clock period] / 2.0 }]
  set latest 0.0
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    if { ![get_property [get_cells -of_objects $pin] is_macro] } {
      set latest [tcl::mathfunc::max $latest [get_property $pin arrival_min_rise]]
    }
  }
  foreach pin [all_registers -fall_clock $name -edge_triggered -clock_pins] {
    if { ![get_property [get_cells -of_objects $pin] is_macro] } {
      set latest [tcl::mathfunc::max $latest [expr { [get_property $pin arrival_min_fall] - $half }]]
    }
  }
  dict set latency $name $latest
}

# Margin against the top
# A Liberty pin has a lumped capacitance where the block has an RC net, and
# the top interpolates between the tables' index points, so the writer's arcs
# can be a few ps optimistic (3.3 ps for hold at the stream inputs in the run
# record Views 2). Every check arc and every delay copy therefore
# moves VIEWS_MARGIN_PS towards the pessimistic side: setup and hold checks
# grow, late delays grow and early ones shrink. The clock tree delays stay as
# they are, because the top balances its tree to them.
set margin [views_env VIEWS_MARGIN_PS]

# Rewrite of the writer's model
# Late values are rounded up and early ones down, to keep the rounding on
# the pessimistic side.
set input [open $raw_lib]
set lines [split [string trimright [read $input] \n] \n]
close $input

set output {}
set pin {}
set attributes {}
set factor {}
set offset {}
set in_values 0
set twins {}
foreach line $lines {
  if { [regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name] } {
    set pin $name
  } elseif { [regexp {^\s*timing\(\)\s*\{} $line] } {
    set attributes {timing_type combinational sdf_cond {} related_pin {}}
  } elseif { [regexp {^\s*(timing_type|sdf_cond|related_pin)\s*:\s*"?([^";]*)"?\s*;} $line -> key value] } {
    dict set attributes $key $value
  } elseif { [regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w*\)\s*\{} $line -> table] } {
    set type [dict get $attributes timing_type]
    set clock [dict get $attributes related_pin]
    set early_copy [expr { [dict get $attributes sdf_cond] ne "" || $type eq "min_clock_tree_path" }]
    set factor {}
    set offset {}
    if { [string match cell_* $table] } {
      if { [string match *_clock_tree_path $type] } {
        set factor [expr { $early_copy ? $early : $late }]
        set offset 0.0
      } elseif { $type in {rising_edge falling_edge combinational combinational_rise combinational_fall} } {
        set factor [expr { $early_copy ? $early : $late }]
        set offset [expr { $early_copy ? -$margin : $margin }]
        dict lappend twins [list $pin $clock $type $table] [expr { $early_copy ? "early" : "late" }]
      } else {
        error "no derate known for a $type arc at $pin"
      }
    } elseif { [regexp {^(setup|recovery|hold|removal)_} $type] } {
      set factor 1.0
      set offset $margin
      if { $pin in $unclocked && [regexp {^(setup|recovery)_} $type] } {
        set offset [expr { $offset + [dict get $latency $clock] }]
      }
    }
  }

  if { $factor ne "" && [regexp {values\(} $line] } {
    set in_values 1
  }
  if { $in_values } {
    set ranges [regexp -all -inline -indices -- {-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?} $line]
    foreach range [lreverse $ranges] {
      lassign $range first last
      set value [expr { ([string range $line $first $last] * $factor + $offset) * 100.0 }]
      if { $factor < 1.0 } {
        set value [expr { floor($value) / 100.0 }]
      } else {
        set value [expr { ceil($value) / 100.0 }]
      }
      set line [string replace $line $first $last [format %.2f $value]]
    }
    if { [regexp {\);\s*$} $line] } {
      set in_values 0
      set factor {}
      set offset {}
    }
  }
  lappend output $line
  if { [llength $output] == 1 } {
    lappend output "/* Rewritten by scripts/views_liberty.tcl from $sdc: delays x$late late and\
      x$early early, checks and delays $margin ps towards the pessimistic side. */"
    foreach name $unclocked {
      lappend output "/* Setup arcs of $name hold the clock latency again:\
        [join [lmap {clock time} $latency { format "%s +%.2f ps" $clock $time }] {, }]. */"
    }
  }
}

# Every delay arc must come as a late and an early copy, or one table would
# stand for both and flatter one of the two checks.
dict for {arc copies} $twins {
  if { [lsort $copies] ne {early late} && ![string match *_clock_tree_path [lindex $arc 2]] } {
    error "arc [join $arc { }] has the copies '$copies', not one late and one early"
  }
}

set file [open [views_env VIEWS_LIB_OUT] w]
puts $file [join $output \n]
close $file
puts "Wrote [views_env VIEWS_LIB_OUT]: $mode at $corner, delays x$late late and x$early early,\
  margin $margin ps, [llength $unclocked] inputs without a clock ([join $unclocked { }])"
