name,figure,value
rbf_tile,bench_beams,8
rbf_tile,bench_samples_per_kcycle,1000
rbf_tile,cell_area_um2,5004.07
rbf_tile,core_area_um2,8588.44
rbf_tile,die_area_um2,8995.28
rbf_tile,excepted_endpoints,0
rbf_tile,exceptions,1
rbf_tile,hold_slack_ns,0.006732
rbf_tile,period_ns,0.8333
rbf_tile,power_mw,13.1172
rbf_tile,setup_slack_ns,0.041044
rbf_tile,synth_cells,22001
rbf_tile,timed_endpoints,46079
rbf_tile,wire_length_um,113229
rbf_top,bench_beams,8
rbf_top,bench_samples_per_kcycle,1000
rbf_top,cell_area_um2,4069.38
rbf_top,core_area_um2,91544.7
rbf_top,die_area_um2,94215.3
rbf_top,excepted_endpoints,16289
rbf_top,exceptions,14
rbf_top,hold_slack_ns,0.005329
rbf_top,max_delays_ns,5.8333
rbf_top,period_ns,0.8333
rbf_top,power_mw,258.731
rbf_top,samples_per_kcycle_at_8_beams,1000
rbf_top,setup_slack_ns,0.048344
rbf_top,synth_cells,14436
rbf_top,timed_endpoints,65674
rbf_top,wire_length_um,268632
rbf_top_eco,bench_beams,8
rbf_top_eco,bench_samples_per_kcycle,1000
rbf_top_eco,cell_area_um2,4347.55
rbf_top_eco,core_area_um2,101219
rbf_top_eco,die_area_um2,104039
rbf_top_eco,excepted_endpoints,403
rbf_top_eco,exceptions,13
rbf_top_eco,hold_slack_ns,0.003972
rbf_top_eco,max_delays_ns,5.8888
rbf_top_eco,period_ns,0.8888
rbf_top_eco,power_mw,250.496
rbf_top_eco,samples_per_kcycle_at_8_beams,1000
rbf_top_eco,setup_slack_ns,0.078687
rbf_top_eco,synth_cells,14440
rbf_top_eco,timed_endpoints,38545
rbf_top_eco,wire_length_um,303856
