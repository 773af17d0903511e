name,figure,value
slx,bench_slice_cycles,7723
slx,cell_area_um2,11159.9
slx,core_area_um2,44044.2
slx,die_area_um2,44981.2
slx,excepted_endpoints,5146
slx,exceptions,30
slx,hold_slack_ns,0.010033
slx,max_delays_ns,1
slx,period_ns,1
slx,power_mw,171.705
slx,setup_slack_ns,0.026175
slx,synth_cells,63547
slx,timed_endpoints,55646
slx,wire_length_um,601293
slx_eco,bench_slice_cycles,7723
slx_eco,cell_area_um2,11169.4
slx_eco,core_area_um2,44044.2
slx_eco,die_area_um2,44981.2
slx_eco,eco_cells_changed,144
slx_eco,excepted_endpoints,5146
slx_eco,exceptions,30
slx_eco,hold_slack_ns,0.006466
slx_eco,max_delays_ns,1
slx_eco,period_ns,1
slx_eco,power_mw,171.71
slx_eco,setup_slack_ns,0.026175
slx_eco,synth_cells,63547
slx_eco,timed_endpoints,55646
slx_eco,wire_length_um,601357
slx_fast,bench_slice_cycles,8184
slx_fast,cell_area_um2,11639.2
slx_fast,core_area_um2,44044.2
slx_fast,die_area_um2,44981.2
slx_fast,excepted_endpoints,5146
slx_fast,exceptions,30
slx_fast,hold_slack_ns,0.006508
slx_fast,max_delays_ns,1.917
slx_fast,period_ns,0.917
slx_fast,power_mw,177.421
slx_fast,setup_slack_ns,0.015415
slx_fast,synth_cells,63547
slx_fast,timed_endpoints,55646
slx_fast,wire_length_um,612243
slx_revb,bench_slice_cycles,7723
slx_revb,cell_area_um2,11232.1
slx_revb,core_area_um2,44044.2
slx_revb,die_area_um2,44981.2
slx_revb,excepted_endpoints,5152
slx_revb,exceptions,30
slx_revb,hold_slack_ns,0.006466
slx_revb,max_delays_ns,1
slx_revb,period_ns,1
slx_revb,power_mw,171.778
slx_revb,revb_cells_changed,1083
slx_revb,setup_slack_ns,0.028432
slx_revb,synth_cells,63674
slx_revb,timed_endpoints,55728
slx_revb,wire_length_um,608457
slx_revc,bench_slice_cycles,7723
slx_revc,cell_area_um2,11232.1
slx_revc,core_area_um2,44044.2
slx_revc,die_area_um2,44981.2
slx_revc,excepted_endpoints,5164
slx_revc,exceptions,30
slx_revc,hold_slack_ns,0.006466
slx_revc,max_delays_ns,1
slx_revc,period_ns,1
slx_revc,power_mw,171.778
slx_revc,setup_slack_ns,0.027952
slx_revc,synth_cells,63538
slx_revc,timed_endpoints,55738
slx_revc,wire_length_um,609184
