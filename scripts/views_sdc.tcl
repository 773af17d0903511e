# Stand-alone constraints of one mode at one corner

source [file join [file dirname [info script]] views_load.tcl]

set source_sdc [views_env VIEWS_MODE_SDC]
set corner [string toupper [views_env VIEWS_CORNER]]

# Clock arrival at the reference register
# The mode's constraints are read as sign-off reads them, with the tree built.
# A budget then counts from the register that at_mean_arrival picks nearest
# the mean, and the timer takes that register's late arrival for -max and its
# early one for -min, so both are written out.
set ::clock_tree_built 1
read_sdc $source_sdc
set arrival {}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set pin [lindex [at_mean_arrival $name] end]
  dict set arrival $name mean [format %.1f [mean_clock_arrival $name]]
  dict set arrival $name register [get_property $pin full_name]
  dict set arrival $name max [format %.1f [get_property $pin arrival_max_rise]]
  dict set arrival $name min [format %.1f [get_property $pin arrival_min_rise]]
}

# Port budgets as numbers
# Each 'set NAME [at_mean_arrival CLOCK]' is dropped and each '{*}$NAME -max
# BUDGET' becomes '-clock CLOCK -max DELAY'. The reference register's arrival
# moves an input's data later and an output's capture later, so DELAY is the
# budget plus that arrival at an input and minus it at an output. Anything
# else that still needs the helper stops the script, so a new use of it is
# never copied half-translated.
#
# A variant's constraints source the base files of the project, which are
# copied in where they are sourced, so that the result needs no file of ours.
# A file from outside the project is taken for the sign-off helper only if it
# defines at_mean_arrival, and anything else sourced from outside stops the
# script.
set project [file normalize [file join [file dirname [info script]] ..]]
set output {}
set references {}
set helper_done 0

proc translate { path nested } {
  global arrival corner output references helper_done project source_sdc
  set input [open $path]
  set lines [split [string trimright [read $input] \n] \n]
  close $input
  set title [lindex $lines 0]
  if { $nested } {
    lappend output "# [string range $path [string length $project/] end]: [string trimleft $title {# }]"
  } else {
    lappend output $title
    lappend output "# Written for the $corner corner by scripts/views_sdc.tcl from $source_sdc,"
    lappend output "# with the project's files that it sources copied in"
  }

  foreach line [lrange $lines 1 end] {
    if { [regexp {^\s*source\s+(.+?)\s*$} $line -> argument] } {
      set script_path [list $path]
      if { [catch { subst [string map [list {[info script]} $script_path] $argument] } sourced] } {
        error "cannot resolve the file of '$line' in $path: $sourced"
      }
      set sourced [file normalize $sourced]
      if { [string first $project/ $sourced] == 0 } {
        translate $sourced 1
        continue
      }
      set helper [open $sourced]
      set text [read $helper]
      close $helper
      if { ![regexp {proc\s+at_mean_arrival\s} $text] } {
        error "$path sources $sourced, which is outside the project and no sign-off helper"
      }
      if { !$helper_done } {
        lappend output "# Each port delay below holds the clock's arrival at a reference register,"
        lappend output "# the one nearest the mean arrival at $corner on the routed design. It is added"
        lappend output "# at inputs and taken off at outputs, the late arrival with -max and the early"
        lappend output "# one with -min (ps):"
        dict for {name times} $arrival {
          lappend output "#   $name: mean [dict get $times mean], early [dict get $times min],\
            late [dict get $times max] at [dict get $times register]"
        }
        lappend output "set_propagated_clock \[all_clocks\]"
        set helper_done 1
      }
      continue
    }
    if { [regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock] } {
      if { ![dict exists $arrival $clock] } {
        error "no clock $clock in $source_sdc"
      }
      dict set references $variable $clock
      continue
    }
    while { [regexp {\{\*\}\$(\w+)\s+-(max|min)\s+([-0-9.]+)} $line whole variable side budget] } {
      if { ![dict exists $references $variable] } {
        error "\$$variable is no clock reference: $line"
      }
      set clock [dict get $references $variable]
      set time [dict get $arrival $clock $side]
      if { [regexp {^\s*set_input_delay\s} $line] } {
        set total [format %.1f [expr { $budget + $time }]]
      } elseif { [regexp {^\s*set_output_delay\s} $line] } {
        set total [format %.1f [expr { $budget - $time }]]
      } else {
        error "a clock reference outside a port delay: $line"
      }
      set line [string map [list $whole "-clock $clock -$side $total"] $line]
    }
    if { [regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$|^\s*source\s|info\s+script} $line] } {
      error "cannot write without the helper or the project's files: $line"
    }
    lappend output $line
  }
}

translate [file normalize $source_sdc] 0

set file [open [views_env VIEWS_SDC_OUT] w]
puts $file [join $output \n]
close $file
puts "Wrote [views_env VIEWS_SDC_OUT]: [join [lmap {name times} $arrival {
  format "%s %s to %s" $name [dict get $times min] [dict get $times max] }] {, }] ps"
