# Stand-alone constraints of one mode at one corner

source [file join [file dirname [info script]] views_load.tcl]

set source_sdc [views_env VIEWS_MODE_SDC]
set corner [string toupper [views_env VIEWS_CORNER]]

# Mean clock arrival
# The mode's constraints are read as sign-off reads them, with the tree built,
# so that the budgets count from the same mean arrival.
set ::clock_tree_built 1
read_sdc $source_sdc
set arrival {}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  dict set arrival $name [format %.1f [mean_clock_arrival $name]]
}

# Port budgets as numbers
# Each 'set NAME [at_mean_arrival CLOCK]' is dropped and each '{*}$NAME -max
# BUDGET' becomes '-clock CLOCK -max DELAY'. The reference register's arrival
# moves an input's data later and an output's capture later, so DELAY is the
# budget plus the arrival at an input and minus it at an output. Anything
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
    lappend output "# Mean arrival of each clock at the registers, at $corner on the routed design,"
    lappend output "# which every port delay below includes, added at inputs and taken off at outputs:"
    dict for {name time} $arrival {
      lappend output "#   $name $time ps"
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
    if { [regexp {^\s*set_input_delay\s} $line] } {
      set total [format %.1f [expr { $budget + [dict get $arrival $clock] }]]
    } elseif { [regexp {^\s*set_output_delay\s} $line] } {
      set total [format %.1f [expr { $budget - [dict get $arrival $clock] }]]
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
puts "Wrote [views_env VIEWS_SDC_OUT]: [join [lmap {name time} $arrival { list $name $time }] {, }] ps"
