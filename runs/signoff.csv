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
rbf_tile,power_mw,16.8439
rbf_tile,setup_slack_ns,0.039799
rbf_tile,synth_cells,21368
rbf_tile,timed_endpoints,45375
rbf_tile,wire_length_um,107711
