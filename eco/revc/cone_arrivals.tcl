# Arrivals at the input nets of revision C's patch, and required times at its endpoints, on revision B

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

source $::env(SLX_REVB_STAGE_TCL)
read_extraction $::env(RESULTS_DIR)/6_0_start.spef

set out [open $::env(SLX_REVC_ARRIVALS) w]
set source [open $::env(SLX_REVC_CONE_INPUTS)]
foreach line [split [string trim [read $source]] "\n"] {
  lassign $line kind name pin_name
  if { $kind eq "net" } {
    set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if { $driver eq "" } {
      set driver [get_ports -quiet -of_objects [get_nets $name]]
    }
    if { $driver eq "" } {
      error "net $name has no driver"
    }
    set latest [expr { max([get_property $driver arrival_max_rise], [get_property $driver arrival_max_fall]) }]
    puts $out [format "net %s %.1f" $name $latest]
  } else {
    set pin [get_pins "$name/$pin_name"]
    set latest [expr { max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) }]
    puts $out [format "required %s %s %.1f" $name $pin_name [expr { $latest + [get_property $pin slack_max] }]]
  }
}
close $source
close $out
