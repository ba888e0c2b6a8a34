name,figure,value
tobago_bank,bench_bist_cycles,2576
tobago_bank,bench_prediction_latency_cycles,6
tobago_bank,bench_predictions_per_cycle,2
tobago_bank,bench_updates_per_cycle,0.833
tobago_bank,cell_area_um2,4118.19
tobago_bank,core_area_um2,8868.78
tobago_bank,die_area_um2,11187.9
tobago_bank,excepted_endpoints,0
tobago_bank,exceptions,8
tobago_bank,hold_slack_ns,0.015026
tobago_bank,period_ns,1.176
tobago_bank,power_mw,48.3271
tobago_bank,setup_slack_ns,0.073857
tobago_bank,synth_cells,21440
tobago_bank,timed_endpoints,21596
tobago_bank,wire_length_um,321531
tobago_bank_1ghz,bench_bist_cycles,2576
tobago_bank_1ghz,bench_prediction_latency_cycles,6
tobago_bank_1ghz,bench_predictions_per_cycle,2
tobago_bank_1ghz,bench_updates_per_cycle,0.833
tobago_bank_1ghz,cell_area_um2,4067.24
tobago_bank_1ghz,core_area_um2,8868.78
tobago_bank_1ghz,die_area_um2,11187.9
tobago_bank_1ghz,excepted_endpoints,0
tobago_bank_1ghz,exceptions,8
tobago_bank_1ghz,hold_slack_ns,0.013057
tobago_bank_1ghz,period_ns,1
tobago_bank_1ghz,power_mw,56.5382
tobago_bank_1ghz,setup_slack_ns,0.053985
tobago_bank_1ghz,synth_cells,21945
tobago_bank_1ghz,timed_endpoints,21596
tobago_bank_1ghz,wire_length_um,305656
tobago_bpu,bench_bist_cycles,2576
tobago_bpu,bench_prediction_latency_cycles,6
tobago_bpu,bench_predictions_per_cycle,2
tobago_bpu,bench_updates_per_cycle,0.833
tobago_bpu,cell_area_um2,3396.53
tobago_bpu,core_area_um2,5726.37
tobago_bpu,die_area_um2,51593.6
tobago_bpu,excepted_endpoints,6
tobago_bpu,exceptions,16
tobago_bpu,hold_slack_ns,0.016715
tobago_bpu,max_delays_ns,11.176
tobago_bpu,period_ns,1.176
tobago_bpu,power_mw,201.817
tobago_bpu,setup_slack_ns,0.059155
tobago_bpu,synth_cells,15184
tobago_bpu,timed_endpoints,29444
tobago_bpu,wire_length_um,235676
tobago_bpu_1ghz,bench_bist_cycles,2576
tobago_bpu_1ghz,bench_prediction_latency_cycles,6
tobago_bpu_1ghz,bench_predictions_per_cycle,2
tobago_bpu_1ghz,bench_updates_per_cycle,0.833
tobago_bpu_1ghz,cell_area_um2,3333.35
tobago_bpu_1ghz,core_area_um2,5726.37
tobago_bpu_1ghz,die_area_um2,51593.6
tobago_bpu_1ghz,excepted_endpoints,6
tobago_bpu_1ghz,exceptions,16
tobago_bpu_1ghz,hold_slack_ns,0.016698
tobago_bpu_1ghz,max_delays_ns,11
tobago_bpu_1ghz,period_ns,1
tobago_bpu_1ghz,power_mw,235.763
tobago_bpu_1ghz,setup_slack_ns,0.093718
tobago_bpu_1ghz,synth_cells,15579
tobago_bpu_1ghz,timed_endpoints,29540
tobago_bpu_1ghz,wire_length_um,232008
tobago_bpu_eco,bench_bist_cycles,2576
tobago_bpu_eco,bench_prediction_latency_cycles,6
tobago_bpu_eco,bench_predictions_per_cycle,2
tobago_bpu_eco,bench_updates_per_cycle,0.833
tobago_bpu_eco,cell_area_um2,3396.53
tobago_bpu_eco,core_area_um2,5726.37
tobago_bpu_eco,die_area_um2,51593.6
tobago_bpu_eco,excepted_endpoints,6
tobago_bpu_eco,exceptions,16
tobago_bpu_eco,hold_slack_ns,0.016715
tobago_bpu_eco,max_delays_ns,11.176
tobago_bpu_eco,period_ns,1.176
tobago_bpu_eco,power_mw,201.818
tobago_bpu_eco,setup_slack_ns,0.055696
tobago_bpu_eco,synth_cells,15504
tobago_bpu_eco,timed_endpoints,29492
tobago_bpu_eco,wire_length_um,236981
