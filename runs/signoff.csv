name,figure,value
rbf_tile,bench_beams,8
rbf_tile,bench_samples_per_kcycle,1000
rbf_tile,cell_area_um2,5031.6
rbf_tile,core_area_um2,8957.95
rbf_tile,die_area_um2,9373.19
rbf_tile,excepted_endpoints,0
rbf_tile,exceptions,1
rbf_tile,hold_slack_ns,0.006885
rbf_tile,period_ns,0.8888
rbf_tile,power_mw,12.7134
rbf_tile,setup_slack_ns,0.039799
rbf_tile,synth_cells,21368
rbf_tile,timed_endpoints,45375
rbf_tile,wire_length_um,115660
rbf_top,bench_beams,8
rbf_top,bench_samples_per_kcycle,1000
rbf_top,cell_area_um2,4222.31
rbf_top,core_area_um2,101219
rbf_top,die_area_um2,104039
rbf_top,excepted_endpoints,403
rbf_top,exceptions,13
rbf_top,hold_slack_ns,0.004086
rbf_top,max_delays_ns,5.8888
rbf_top,period_ns,0.8888
rbf_top,power_mw,249.526
rbf_top,samples_per_kcycle_at_8_beams,1000
rbf_top,setup_slack_ns,0.079249
rbf_top,synth_cells,14414
rbf_top,timed_endpoints,38545
rbf_top,wire_length_um,282508
