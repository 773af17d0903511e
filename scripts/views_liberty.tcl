# Timing model of the routed block at one corner

source [file join [file dirname [info script]] views_load.tcl]

# The constraints have no set_driving_cell: the model would count that
# driver's delay at the clock port into every arc, and the top adds its own.
read_sdc [views_env VIEWS_SDC]
set_propagated_clock [all_clocks]

set corner [string tolower [views_env VIEWS_CORNER]]
write_timing_model -library_name slx_top_$corner -cell_name slx_top [views_env VIEWS_LIB_OUT]
puts "Wrote [views_env VIEWS_LIB_OUT]"
