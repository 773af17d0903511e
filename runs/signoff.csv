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
slx_eco,bench_slice_cycles,7723
slx_eco,cell_area_um2,10900.6
slx_eco,core_area_um2,44044.2
slx_eco,die_area_um2,44981.2
slx_eco,eco_cells_changed,105
slx_eco,excepted_endpoints,5134
slx_eco,exceptions,30
slx_eco,hold_slack_ns,0.006973
slx_eco,max_delays_ns,1
slx_eco,period_ns,1
slx_eco,power_mw,171.645
slx_eco,setup_slack_ns,0.031002
slx_eco,synth_cells,60568
slx_eco,timed_endpoints,58178
slx_eco,wire_length_um,571469
slx_fast,bench_slice_cycles,7723
slx_fast,cell_area_um2,11787
slx_fast,core_area_um2,44044.2
slx_fast,die_area_um2,44981.2
slx_fast,excepted_endpoints,5136
slx_fast,exceptions,30
slx_fast,hold_slack_ns,0.005254
slx_fast,max_delays_ns,1.915
slx_fast,period_ns,0.915
slx_fast,power_mw,177.712
slx_fast,setup_slack_ns,0.02465
slx_fast,synth_cells,60568
slx_fast,timed_endpoints,58179
slx_fast,wire_length_um,613829
slx_revb,bench_slice_cycles,7723
slx_revb,cell_area_um2,10968.9
slx_revb,core_area_um2,44044.2
slx_revb,die_area_um2,44981.2
slx_revb,excepted_endpoints,5140
slx_revb,exceptions,30
slx_revb,hold_slack_ns,0.006744
slx_revb,max_delays_ns,1
slx_revb,period_ns,1
slx_revb,power_mw,171.71
slx_revb,revb_cells_changed,1124
slx_revb,setup_slack_ns,0.019074
slx_revb,synth_cells,60800
slx_revb,timed_endpoints,58266
slx_revb,wire_length_um,578152
slx_revc,bench_slice_cycles,7723
slx_revc,cell_area_um2,10968.9
slx_revc,core_area_um2,44044.2
slx_revc,die_area_um2,44981.2
slx_revc,excepted_endpoints,5152
slx_revc,exceptions,30
slx_revc,hold_slack_ns,0.006744
slx_revc,max_delays_ns,1
slx_revc,period_ns,1
slx_revc,power_mw,171.71
slx_revc,setup_slack_ns,0.018317
slx_revc,synth_cells,60464
slx_revc,timed_endpoints,58276
slx_revc,wire_length_um,578853
