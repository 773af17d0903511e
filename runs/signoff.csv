name,figure,value
slx,bench_slice_cycles,7763
slx,cell_area_um2,10938.2
slx,core_area_um2,44044.2
slx,die_area_um2,44981.2
slx,excepted_endpoints,5146
slx,exceptions,30
slx,hold_slack_ns,0.009964
slx,max_delays_ns,1
slx,period_ns,1
slx,power_mw,184.176
slx,setup_slack_ns,0.029769
slx,synth_cells,62107
slx,timed_endpoints,54179
slx,wire_length_um,599841
slx_eco,bench_slice_cycles,7763
slx_eco,cell_area_um2,10948.8
slx_eco,core_area_um2,44044.2
slx_eco,die_area_um2,44981.2
slx_eco,eco_cells_changed,180
slx_eco,excepted_endpoints,5146
slx_eco,exceptions,30
slx_eco,hold_slack_ns,0.005338
slx_eco,max_delays_ns,1
slx_eco,period_ns,1
slx_eco,power_mw,184.182
slx_eco,setup_slack_ns,0.029769
slx_eco,synth_cells,62107
slx_eco,timed_endpoints,54179
slx_eco,wire_length_um,599922
slx_fast,bench_slice_cycles,8180
slx_fast,cell_area_um2,11520.4
slx_fast,core_area_um2,44044.2
slx_fast,die_area_um2,44981.2
slx_fast,excepted_endpoints,5146
slx_fast,exceptions,30
slx_fast,hold_slack_ns,0.005993
slx_fast,max_delays_ns,1.924
slx_fast,period_ns,0.924
slx_fast,power_mw,190.586
slx_fast,setup_slack_ns,0.019515
slx_fast,synth_cells,62107
slx_fast,timed_endpoints,54179
slx_fast,wire_length_um,608113
slx_revb,bench_slice_cycles,7763
slx_revb,cell_area_um2,11017.9
slx_revb,core_area_um2,44044.2
slx_revb,die_area_um2,44981.2
slx_revb,excepted_endpoints,5152
slx_revb,exceptions,30
slx_revb,hold_slack_ns,0.00534
slx_revb,max_delays_ns,1
slx_revb,period_ns,1
slx_revb,power_mw,184.265
slx_revb,revb_cells_changed,1152
slx_revb,setup_slack_ns,0.029781
slx_revb,synth_cells,62030
slx_revb,timed_endpoints,54261
slx_revb,wire_length_um,606599
slx_revc,bench_slice_cycles,7763
slx_revc,cell_area_um2,11017.9
slx_revc,core_area_um2,44044.2
slx_revc,die_area_um2,44981.2
slx_revc,excepted_endpoints,5164
slx_revc,exceptions,30
slx_revc,hold_slack_ns,0.00534
slx_revc,max_delays_ns,1
slx_revc,period_ns,1
slx_revc,power_mw,184.265
slx_revc,setup_slack_ns,0.027303
slx_revc,synth_cells,62171
slx_revc,timed_endpoints,54271
slx_revc,wire_length_um,607226
