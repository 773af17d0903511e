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
# writer turns that bound into a setup arc to each clock and takes the
# capturing register's clock latency off it. The arcs of these pins are
# therefore rewritten from the block's own paths: for each clock, check, clock
# edge and pin edge, the longest path to a register plus its setup or recovery
# time, with the pin and the clock ideal as in this session. That is the point
# at which both of the table's slews are 0. The block's bound does not move
# with the clock's slew, so every row of the table takes the largest value of
# its column.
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

set path_limit 1000000
set required {}
foreach name $unclocked {
  foreach edge {rise fall} {
    set ends [find_timing_paths -${edge}_from [get_ports $name] -path_delay max \
                -group_path_count $path_limit -endpoint_path_count 1]
    if { [llength $ends] >= $path_limit } {
      error "$name reaches $path_limit endpoints or more, and some may be missing"
    }
    foreach end $ends {
      set clock [get_property $end endpoint_clock]
      if { $clock eq "" } {
        continue
      }
      set role [$end check_role]
      set clock_edge [expr { [[$end target_clk_edge] transition] eq "^" ? "rising" : "falling" }]
      set key [list $name [get_name $clock] ${role}_$clock_edge $edge]
      set time [expr { ([$end data_arrival_time] + [$end margin]) * 1e12 }]
      if { ![dict exists $required $key] || $time > [dict get $required $key] } {
        dict set required $key $time
      }
    }
  }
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

set number {-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?}
set output {}
set pin {}
set attributes {}
set factor {}
set offset {}
set in_values 0
set twins {}
set templates {}
set template {}
set reset_key {}
set reset_rows {}
set written {}
foreach line $lines {
  if { [regexp {^\s*lu_table_template\((\w+)\)\s*\{} $line -> name] } {
    set template $name
  } elseif { $template ne "" && [regexp {^\s*(index_[12])\("\s*([-0-9.eE+]+)} $line -> index first] } {
    dict set templates $template $index $first
  } elseif { $template ne "" && [regexp {^\s*\}\s*$} $line] } {
    set template {}
  } elseif { [regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name] } {
    set pin $name
  } elseif { [regexp {^\s*timing\(\)\s*\{} $line] } {
    set attributes {timing_type combinational sdf_cond {} related_pin {}}
  } elseif { [regexp {^\s*(timing_type|sdf_cond|related_pin)\s*:\s*"?([^";]*)"?\s*;} $line -> key value] } {
    dict set attributes $key $value
  } elseif { [regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w*)\)\s*\{} $line -> table table_template] } {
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
        set reset_key [list $pin $clock $type [lindex [split $table _] 0]]
        if { ![dict exists $required $reset_key] } {
          error "the model has a $type arc from $pin to $clock that no path of the block explains"
        }
        if { ![dict exists $templates $table_template index_2]
             || [dict get $templates $table_template index_1] != 0.0
             || [dict get $templates $table_template index_2] != 0.0 } {
          error "the $type table of $pin to $clock has no two slew indices that start at 0"
        }
        dict set written $reset_key 1
        set reset_rows {}
      }
    }
  }

  if { $factor ne "" && [regexp {values\(} $line] } {
    set in_values 1
  }
  # Table of a reset pin, rewritten whole
  if { $in_values && $reset_key ne "" } {
    lappend reset_rows $line
    if { ![regexp {\);\s*$} $line] } {
      continue
    }
    set columns {}
    foreach row $reset_rows {
      set index 0
      foreach value [regexp -all -inline -- $number $row] {
        if { [llength $columns] <= $index } {
          lappend columns $value
        } elseif { $value > [lindex $columns $index] } {
          lset columns $index $value
        }
        incr index
      }
    }
    set ideal [lindex [regexp -inline -- $number [lindex $reset_rows 0]] 0]
    set shift [expr { [dict get $required $reset_key] - $ideal + $margin }]
    foreach row $reset_rows {
      set ranges [regexp -all -inline -indices -- $number $row]
      for { set index [expr { [llength $ranges] - 1 }] } { $index >= 0 } { incr index -1 } {
        lassign [lindex $ranges $index] first last
        set value [expr { ceil(([lindex $columns $index] + $shift) * 100.0) / 100.0 }]
        set row [string replace $row $first $last [format %.2f $value]]
      }
      lappend output $row
    }
    set in_values 0
    set factor {}
    set offset {}
    set reset_key {}
    continue
  }
  if { $in_values } {
    set ranges [regexp -all -inline -indices -- $number $line]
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
      set longest {}
      dict for {key time} $required {
        lassign $key pin_name clock
        if { $pin_name eq $name && (![dict exists $longest $clock] || $time > [dict get $longest $clock]) } {
          dict set longest $clock $time
        }
      }
      lappend output "/* Setup arcs of $name are the block's own paths with no clock latency, at most\
        [join [lmap clock [lsort [dict keys $longest]] { format "%.2f ps to %s" [dict get $longest $clock] $clock }] {, }]\
        for an ideal pin. */"
    }
  }
}

# Every check that the block makes from such a pin must stand in the model
dict for {key time} $required {
  if { ![dict exists $written $key] } {
    error "the model has no [lindex $key 2] arc from [lindex $key 0] to [lindex $key 1] ([lindex $key 3])"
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
