# slx_top in functional mode (ps, fF)

# Clocks
# A speed grade sets its own core period before it sources this file.
if {![info exists slx_core_period]} {
    set slx_core_period 1000
}
create_clock -name clk_core -period $slx_core_period [get_ports clk_core]
create_clock -name clk_disp -period 2500 [get_ports clk_disp]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so their delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Mode
# Functional mode: the clock gates follow their enables and every reset goes
# through its synchronizer.
set_case_analysis 0 [get_ports test_mode]
# The scan flops load their functional data.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
# A BUFx4 stands for the port buffer of the neighbouring block, and 10 fF for its
# input pin and about 50 um of wire between the blocks.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at our registers, because the
# beamformer, the controller and the compositor balance their trees to the same
# sources.
source /opt/signoff/sdc.tcl

# Input stream, clk_core
set outside [at_mean_arrival clk_core]
set stream_in [get_ports -filter {direction == input} s_axis_*]
set_input_delay {*}$outside -max 400 $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Pose record, clk_core
set pose_out [get_ports -filter {direction == output} pose_*]
set_output_delay {*}$outside -max 550 $pose_out
set_output_delay {*}$outside -min 0 $pose_out
set_input_delay {*}$outside -max 550 [get_ports pose_ready]
set_input_delay {*}$outside -min 0 [get_ports pose_ready]

# Scan chains 0 to 14, clk_core
# The scan ports carry nothing in this mode and get a nominal 500 ps.
for {set chain 0} {$chain < 15} {incr chain} {
    set_input_delay {*}$outside -max 500 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 500 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# Output stream, clk_disp
set outside [at_mean_arrival clk_disp]
set stream_out [get_ports -filter {direction == output} m_axis_*]
set_output_delay {*}$outside -max 1100 $stream_out
set_output_delay {*}$outside -min 0 $stream_out
set_input_delay {*}$outside -max 1100 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# Scan chain 15, clk_disp
set_input_delay {*}$outside -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# Scan ports in this mode
# scan_in reaches only the scan inputs of flops, which scan_en = 0 deselects
# here, and scan_out is the output of a chain's last flop, read only in shift.
# Both are timed in the shift constraints.
set_false_path -from [get_ports scan_in*]
# scan_out is read only in shift, for the same reason
set_false_path -to [get_ports scan_out*]

# Design rules
set_max_transition 160 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# Reset pins
# Both pins are asynchronous and enter only reset synchronizers. One core
# period bounds the wire from each pin, so that the reset reaches every
# synchronizer well within its minimum length.
set_max_delay -ignore_clock_latency $slx_core_period -from [get_ports {rst_core_n rst_disp_n}]
# No hold check on an asynchronous pin
set_false_path -hold -from [get_ports {rst_core_n rst_disp_n}]

# FIFO words, clk_core to clk_disp
# A word is written at the same core edge as the pointer that announces it, and
# the pointer takes two clk_disp edges through its synchronizer, so the word has
# been stable for over a clk_disp period when the read mux selects it. One core
# period keeps the path well inside that.
set fifo_words [get_cells u_out.storage*]
set_max_delay -ignore_clock_latency $slx_core_period -from $fifo_words -to [get_clocks clk_disp]
# No hold check on words that are stable when read
set_false_path -hold -from $fifo_words -to [get_clocks clk_disp]

# FIFO pointers
# Gray coded, so one bit changes a step and the synchronizer sees either the old
# or the new pointer. One core period keeps the bits from skewing past a step.
set_max_delay -ignore_clock_latency $slx_core_period -from [get_cells u_out.wr_gray*] -to [get_cells u_out.u_wr_gray_sync.first*]
# No hold check into the write pointer's synchronizer
set_false_path -hold -from [get_cells u_out.wr_gray*] -to [get_cells u_out.u_wr_gray_sync.first*]
# Gray coded read pointer, bounded for the same reason
set_max_delay -ignore_clock_latency $slx_core_period -from [get_cells u_out.rd_gray*] -to [get_cells u_out.u_rd_gray_sync.first*]
# No hold check into the read pointer's synchronizer
set_false_path -hold -from [get_cells u_out.rd_gray*] -to [get_cells u_out.u_rd_gray_sync.first*]

# FIFO reset acknowledgements
# Each side's halted flag changes only at a FIFO reset and then holds until the
# other side has seen it, so one core period is ample.
set_max_delay -ignore_clock_latency $slx_core_period -from [get_cells u_out.wr_halted*] -to [get_cells u_out.u_wr_halted_sync.first*]
# No hold check into the synchronizer of the write side's flag
set_false_path -hold -from [get_cells u_out.wr_halted*] -to [get_cells u_out.u_wr_halted_sync.first*]
# The read side's flag, bounded for the same reason
set_max_delay -ignore_clock_latency $slx_core_period -from [get_cells u_out.rd_halted*] -to [get_cells u_out.u_rd_halted_sync.first*]
# No hold check into the synchronizer of the read side's flag
set_false_path -hold -from [get_cells u_out.rd_halted*] -to [get_cells u_out.u_rd_halted_sync.first*]
