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
set input [open $source_sdc]
set lines [split [string trimright [read $input] \n] \n]
close $input

set output {}
set references {}
set first 1
foreach line $lines {
  if { $first } {
    lappend output $line
    lappend output "# Written for the $corner corner by scripts/views_sdc.tcl from $source_sdc"
    set first 0
    continue
  }
  if { [regexp {^\s*source\s} $line] } {
    lappend output "# Each port delay below holds the clock's arrival at a reference register,"
    lappend output "# the one nearest the mean arrival at $corner on the routed design. It is added"
    lappend output "# at inputs and taken off at outputs, the late arrival with -max and the early"
    lappend output "# one with -min (ps):"
    dict for {name times} $arrival {
      lappend output "#   $name: mean [dict get $times mean], early [dict get $times min],\
        late [dict get $times max] at [dict get $times register]"
    }
    lappend output "set_propagated_clock \[all_clocks\]"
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
  if { [regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$|^\s*source\s} $line] } {
    error "cannot write without the helper: $line"
  }
  lappend output $line
}

set file [open [views_env VIEWS_SDC_OUT] w]
puts $file [join $output \n]
close $file
puts "Wrote [views_env VIEWS_SDC_OUT]: [join [lmap {name times} $arrival {
  format "%s %s to %s" $name [dict get $times min] [dict get $times max] }] {, }] ps"
