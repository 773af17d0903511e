# slx_top in scan shift mode under the production-stepping ECO (ps, fF)

source [file join [file dirname [info script]] .. constraints slx_shift.sdc]

# Silicon correlation
# Hold uncertainty rises from 5 to 10 ps, and the data-net transition limit
# falls from 160 to 120 ps. The clock-path limit of 80 ps stays as it is.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 120 [current_design]
