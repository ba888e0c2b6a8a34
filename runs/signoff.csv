name,figure,value
tobago_bank,bench_bist_cycles,2576
tobago_bank,bench_prediction_latency_cycles,6
tobago_bank,bench_predictions_per_cycle,2
tobago_bank,bench_updates_per_cycle,0.833
tobago_bank,cell_area_um2,4056.08
tobago_bank,core_area_um2,9330.33
tobago_bank,die_area_um2,11830.8
tobago_bank,excepted_endpoints,0
tobago_bank,exceptions,8
tobago_bank,hold_slack_ns,0.011019
tobago_bank,period_ns,1.176
tobago_bank,power_mw,48.3622
tobago_bank,setup_slack_ns,0.090488
tobago_bank,synth_cells,21440
tobago_bank,timed_endpoints,21596
tobago_bank,wire_length_um,322087
tobago_bpu,bench_bist_cycles,2576
tobago_bpu,bench_prediction_latency_cycles,6
tobago_bpu,bench_predictions_per_cycle,2
tobago_bpu,bench_updates_per_cycle,0.833
tobago_bpu,cell_area_um2,3759.56
tobago_bpu,core_area_um2,5833.18
tobago_bpu,die_area_um2,54390.5
tobago_bpu,excepted_endpoints,6
tobago_bpu,exceptions,16
tobago_bpu,hold_slack_ns,0.027995
tobago_bpu,max_delays_ns,11.176
tobago_bpu,period_ns,1.176
tobago_bpu,power_mw,202.519
tobago_bpu,setup_slack_ns,0.038745
tobago_bpu,synth_cells,15184
tobago_bpu,timed_endpoints,29444
tobago_bpu,wire_length_um,246609
