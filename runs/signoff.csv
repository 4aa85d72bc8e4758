name,figure,value
ilvaite_hrc,bench_cycles,4532
ilvaite_hrc,bench_latency_cycles,10
ilvaite_hrc,bench_obs_samples_per_cycle,1
ilvaite_hrc,bench_samples_per_cycle,1
ilvaite_hrc,cell_area_um2,7052.23
ilvaite_hrc,core_area_um2,16796.2
ilvaite_hrc,die_area_um2,18214.5
ilvaite_hrc,excepted_endpoints,92
ilvaite_hrc,exceptions,16
ilvaite_hrc,hold_slack_ns,0.007811
ilvaite_hrc,max_delays_ns,1
ilvaite_hrc,period_ns,1
ilvaite_hrc,power_mw,69.2581
ilvaite_hrc,setup_slack_ns,0.095759
ilvaite_hrc,synth_cells,45762
ilvaite_hrc,timed_endpoints,23306
ilvaite_hrc,wire_length_um,337965
ilvaite_hrc_1100,bench_cycles,4532
ilvaite_hrc_1100,bench_latency_cycles,10
ilvaite_hrc_1100,bench_obs_samples_per_cycle,1
ilvaite_hrc_1100,bench_samples_per_cycle,1
ilvaite_hrc_1100,cell_area_um2,7052.23
ilvaite_hrc_1100,core_area_um2,16796.2
ilvaite_hrc_1100,die_area_um2,18214.5
ilvaite_hrc_1100,excepted_endpoints,92
ilvaite_hrc_1100,exceptions,16
ilvaite_hrc_1100,hold_slack_ns,0.007811
ilvaite_hrc_1100,max_delays_ns,0.909
ilvaite_hrc_1100,period_ns,0.909
ilvaite_hrc_1100,power_mw,76.0765
ilvaite_hrc_1100,setup_slack_ns,0.004759
ilvaite_hrc_1100,synth_cells,45762
ilvaite_hrc_1100,timed_endpoints,23306
ilvaite_hrc_1100,wire_length_um,337965
ilvaite_hrc_clips,bench_cycles,4532
ilvaite_hrc_clips,bench_latency_cycles,10
ilvaite_hrc_clips,bench_obs_samples_per_cycle,1
ilvaite_hrc_clips,bench_samples_per_cycle,1
ilvaite_hrc_clips,cell_area_um2,6970.68
ilvaite_hrc_clips,core_area_um2,16796.2
ilvaite_hrc_clips,die_area_um2,18214.5
ilvaite_hrc_clips,excepted_endpoints,92
ilvaite_hrc_clips,exceptions,16
ilvaite_hrc_clips,hold_slack_ns,0.001865
ilvaite_hrc_clips,max_delays_ns,1
ilvaite_hrc_clips,period_ns,1
ilvaite_hrc_clips,power_mw,68.9134
ilvaite_hrc_clips,setup_slack_ns,0.020824
ilvaite_hrc_clips,synth_cells,45665
ilvaite_hrc_clips,timed_endpoints,23290
ilvaite_hrc_clips,wire_length_um,343890
