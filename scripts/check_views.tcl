# Worst slack at every port of the block or of its timing model, at one
# corner in one mode

foreach name {VIEWS_CHECK_ROLE VIEWS_CHECK_SDC VIEWS_CHECK_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "views: FAIL $name is not set"
    exit 1
  }
}
set role $::env(VIEWS_CHECK_ROLE)
if { $role ni {block model source} } {
  puts "views: FAIL unknown role $role"
  exit 1
}

# Anything that cannot be read ends the check as a failure
proc must { what script } {
  if { [catch { uplevel 1 $script } message] } {
    puts "views: FAIL cannot read $what: $message"
    exit 1
  }
}

must "the design" {
  source [file join [file dirname [info script]] views_load.tcl]
}

# Constraints
# The block reads the stand-alone constraints, or with the role source the
# variant's own ones with the tree built. The model leaves out the lines on
# inner cells, which it no longer has, and keeps the derates as a top would
# set them, but its instance is set to 1.0, because every arc of the model
# holds the block's derates already.
set sdc $::env(VIEWS_CHECK_SDC)
switch -- $role {
  block {
    must $sdc { read_sdc $sdc }
  }
  source {
    set ::clock_tree_built 1
    must $sdc { read_sdc $sdc }
  }
  model {
    set text {}
    must $sdc {
      set input [open $sdc]
      set inner {get_cells|get_lib_cells}
      foreach line [split [read $input] \n] {
        if { [regexp $inner $line] } {
          if { [regexp {^\s*set\s+(\w+)\s} $line -> variable] } {
            append inner "|\\\$$variable\\y"
          }
          continue
        }
        lappend text $line
      }
      close $input
      set port_sdc [file rootname $::env(VIEWS_CHECK_OUT)].sdc
      set output [open $port_sdc w]
      puts $output [join $text \n]
      close $output
      read_sdc $port_sdc
      set_timing_derate -early -cell_delay 1.0 [get_cells u_block]
      set_timing_derate -late -cell_delay 1.0 [get_cells u_block]
    }
  }
}
set_propagated_clock [all_clocks]

# In shift mode test_mode holds every clock gate open, and the timer then
# passes no edge through the gate, so the registers behind the gates would go
# untimed in the block. The case analysis on test_mode is lifted there, as in
# the clock check, and the rest of the mode's constraints stay. The model's
# writer passes edges through the open gates by itself.
if { $role ne "model" && [views_optional VIEWS_CHECK_MODE] eq "shift" } {
  must "test_mode" {
    unset_case_analysis [get_ports test_mode]
  }
  puts "views: $role [file tail $sdc]: case analysis on test_mode lifted, so that edges pass the open clock gates"
}

# Slacks
# INF stands for a port that no check reaches, such as a false path. The
# ports that the mode holds constant are left out, because their slack says
# nothing and the lifted test_mode would differ between block and model.
set clocks [lmap clock [all_clocks] { get_property $clock name }]
set constants [views_optional VIEWS_CHECK_CONSTANTS]
set output [open $::env(VIEWS_CHECK_OUT) w]
puts $output "port\tdirection\tsetup\thold"
set timed 0
foreach port [lsort -dictionary -index 0 [lmap port [get_ports *] { list [get_property $port name] $port }]] {
  lassign $port name object
  if { $name in $clocks || $name in $constants } {
    continue
  }
  set setup [get_property $object slack_max]
  set hold [get_property $object slack_min]
  puts $output [format "%s\t%s\t%s\t%s" $name [get_property $object direction] $setup $hold]
  if { $setup ne "INF" || $hold ne "INF" } {
    incr timed
  }
}
close $output
puts "views: $role [file tail $sdc]: $timed of [llength [get_ports *]] ports timed, held constant: [join $constants { }]"
