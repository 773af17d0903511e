# slx_top for the layout flow after the clock tree: functional mode with the test pins free

# The repairs see one set of constraints. With test_mode and scan_en held at 0,
# the shift paths would get no hold repair, scan_en no buffer tree, and the
# scan ports no timing. Sign-off holds both pins in each of its own modes.
source [file join [file dirname [info script]] slx_func.sdc]

# Both modes at once
# The case analysis of the functional mode is taken back, so the clock gates
# pass their test enable and the scan flops time both inputs.
unset_case_analysis [get_ports {test_mode scan_en}]

# The scan ports keep the nominal 500 ps that the functional constraints give
# them, so the ends of every chain get their hold repaired too.
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
# Scan data is shifted at 10 ns, so the 1 ns clocks here cannot judge setup
# from scan_in, and only its hold is repaired. The shift constraints time it.
set_false_path -setup -from [get_ports scan_in*]
