name,figure,value
slx,bench_slice_cycles,7723
slx,cell_area_um2,10893.2
slx,core_area_um2,44044.2
slx,die_area_um2,44981.2
slx,excepted_endpoints,5134
slx,exceptions,30
slx,hold_slack_ns,0.009663
slx,max_delays_ns,1
slx,period_ns,1
slx,power_mw,171.642
slx,setup_slack_ns,0.031002
slx,synth_cells,60568
slx,timed_endpoints,58178
slx,wire_length_um,571419
