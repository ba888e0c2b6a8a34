name,figure,value
tobago_bank,bench_bist_cycles,2576
tobago_bank,bench_prediction_latency_cycles,6
tobago_bank,bench_predictions_per_cycle,1.999
tobago_bank,bench_updates_per_cycle,0.834
tobago_bank,cell_area_um2,4074.09
tobago_bank,core_area_um2,9330.33
tobago_bank,die_area_um2,11830.8
tobago_bank,excepted_endpoints,0
tobago_bank,exceptions,8
tobago_bank,hold_slack_ns,0.013099
tobago_bank,period_ns,1.176
tobago_bank,power_mw,48.1554
tobago_bank,setup_slack_ns,0.074088
tobago_bank,synth_cells,21053
tobago_bank,timed_endpoints,21491
tobago_bank,wire_length_um,327514
tobago_bpu,bench_bist_cycles,2576
tobago_bpu,bench_prediction_latency_cycles,6
tobago_bpu,bench_predictions_per_cycle,1.999
tobago_bpu,bench_updates_per_cycle,0.834
tobago_bpu,cell_area_um2,3808.12
tobago_bpu,core_area_um2,7598.51
tobago_bpu,die_area_um2,56959.4
tobago_bpu,excepted_endpoints,6
tobago_bpu,exceptions,16
tobago_bpu,hold_slack_ns,0.01313
tobago_bpu,max_delays_ns,11.176
tobago_bpu,period_ns,1.176
tobago_bpu,power_mw,202.281
tobago_bpu,setup_slack_ns,0.0471
tobago_bpu,synth_cells,15184
tobago_bpu,timed_endpoints,29444
tobago_bpu,wire_length_um,270827
