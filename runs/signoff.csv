name,figure,value
cherenkov_engine,bench_lanes,2
cherenkov_engine,bench_track_cycles,2048
cherenkov_engine,cell_area_um2,828528
cherenkov_engine,core_area_um2,3.37117e+06
cherenkov_engine,die_area_um2,3.48714e+06
cherenkov_engine,excepted_endpoints,28990
cherenkov_engine,exceptions,15
cherenkov_engine,hold_slack_ns,0.057811
cherenkov_engine,lane_cycles_per_track,4096
cherenkov_engine,max_delays_ns,8.3167
cherenkov_engine,period_ns,8.3167
cherenkov_engine,power_mw,40.9016
cherenkov_engine,setup_slack_ns,0.869499
cherenkov_engine,synth_cells,37725
cherenkov_engine,timed_endpoints,54771
cherenkov_engine,wire_length_um,2.96897e+06
cherenkov_engine-lanes4,bench_lanes,4
cherenkov_engine-lanes4,bench_track_cycles,1024
cherenkov_engine-lanes4,cell_area_um2,916172
cherenkov_engine-lanes4,core_area_um2,3.37117e+06
cherenkov_engine-lanes4,die_area_um2,3.48714e+06
cherenkov_engine-lanes4,excepted_endpoints,31185
cherenkov_engine-lanes4,exceptions,15
cherenkov_engine-lanes4,hold_slack_ns,0.068528
cherenkov_engine-lanes4,lane_cycles_per_track,4096
cherenkov_engine-lanes4,max_delays_ns,8.3167
cherenkov_engine-lanes4,period_ns,8.3167
cherenkov_engine-lanes4,power_mw,55.9833
cherenkov_engine-lanes4,setup_slack_ns,0.776303
cherenkov_engine-lanes4,synth_cells,41680
cherenkov_engine-lanes4,timed_endpoints,59894
cherenkov_engine-lanes4,wire_length_um,3.15741e+06
cherenkov_engine-lanes4_compact,bench_lanes,4
cherenkov_engine-lanes4_compact,bench_track_cycles,1024
cherenkov_engine-lanes4_compact,cell_area_um2,932839
cherenkov_engine-lanes4_compact,core_area_um2,2.81653e+06
cherenkov_engine-lanes4_compact,core_utilization,0.664223
cherenkov_engine-lanes4_compact,die_area_um2,2.92261e+06
cherenkov_engine-lanes4_compact,excepted_endpoints,31231
cherenkov_engine-lanes4_compact,exceptions,15
cherenkov_engine-lanes4_compact,hold_slack_ns,0.036562
cherenkov_engine-lanes4_compact,lane_cycles_per_track,4096
cherenkov_engine-lanes4_compact,max_delays_ns,8.3167
cherenkov_engine-lanes4_compact,period_ns,8.3167
cherenkov_engine-lanes4_compact,power_mw,56.3854
cherenkov_engine-lanes4_compact,setup_slack_ns,0.875409
cherenkov_engine-lanes4_compact,synth_cells,41720
cherenkov_engine-lanes4_compact,timed_endpoints,59973
cherenkov_engine-lanes4_compact,wire_length_um,3.19428e+06
cherenkov_engine-lanes4_eco,bench_lanes,4
cherenkov_engine-lanes4_eco,bench_track_cycles,1024
cherenkov_engine-lanes4_eco,cell_area_um2,915677
cherenkov_engine-lanes4_eco,core_area_um2,3.37117e+06
cherenkov_engine-lanes4_eco,die_area_um2,3.48714e+06
cherenkov_engine-lanes4_eco,excepted_endpoints,31231
cherenkov_engine-lanes4_eco,exceptions,15
cherenkov_engine-lanes4_eco,hold_slack_ns,0.068241
cherenkov_engine-lanes4_eco,lane_cycles_per_track,4096
cherenkov_engine-lanes4_eco,max_delays_ns,8.3167
cherenkov_engine-lanes4_eco,patch_cells_added,142
cherenkov_engine-lanes4_eco,patch_nets_rerouted,497
cherenkov_engine-lanes4_eco,period_ns,8.3167
cherenkov_engine-lanes4_eco,power_mw,55.938
cherenkov_engine-lanes4_eco,setup_slack_ns,0.942014
cherenkov_engine-lanes4_eco,synth_cells,41747
cherenkov_engine-lanes4_eco,timed_endpoints,59973
cherenkov_engine-lanes4_eco,wire_length_um,3.11955e+06
cherenkov_engine-lanes4_fast,bench_lanes,4
cherenkov_engine-lanes4_fast,bench_track_cycles,1024.1
cherenkov_engine-lanes4_fast,cell_area_um2,943194
cherenkov_engine-lanes4_fast,core_area_um2,2.81653e+06
cherenkov_engine-lanes4_fast,die_area_um2,2.92261e+06
cherenkov_engine-lanes4_fast,excepted_endpoints,31690
cherenkov_engine-lanes4_fast,exceptions,15
cherenkov_engine-lanes4_fast,hold_slack_ns,0.075245
cherenkov_engine-lanes4_fast,lane_cycles_per_track,4096.4
cherenkov_engine-lanes4_fast,max_delays_ns,7.5
cherenkov_engine-lanes4_fast,period_ns,7.5
cherenkov_engine-lanes4_fast,power_mw,41.0489
cherenkov_engine-lanes4_fast,setup_slack_ns,0.159011
cherenkov_engine-lanes4_fast,synth_cells,41733
cherenkov_engine-lanes4_fast,timed_endpoints,60393
cherenkov_engine-lanes4_fast,track_rate_k,130.196
cherenkov_engine-lanes4_fast,wire_length_um,3.29214e+06
cherenkov_engine-lanes4_lp,bench_lanes,4
cherenkov_engine-lanes4_lp,bench_track_cycles,1024
cherenkov_engine-lanes4_lp,cell_area_um2,944856
cherenkov_engine-lanes4_lp,core_area_um2,2.81653e+06
cherenkov_engine-lanes4_lp,die_area_um2,2.92261e+06
cherenkov_engine-lanes4_lp,excepted_endpoints,31690
cherenkov_engine-lanes4_lp,exceptions,15
cherenkov_engine-lanes4_lp,hold_slack_ns,0.076147
cherenkov_engine-lanes4_lp,lane_cycles_per_track,4096
cherenkov_engine-lanes4_lp,max_delays_ns,8.3167
cherenkov_engine-lanes4_lp,period_ns,8.3167
cherenkov_engine-lanes4_lp,power_mw,37.5505
cherenkov_engine-lanes4_lp,setup_slack_ns,0.803056
cherenkov_engine-lanes4_lp,synth_cells,41557
cherenkov_engine-lanes4_lp,timed_endpoints,60393
cherenkov_engine-lanes4_lp,wire_length_um,3.36101e+06
cherenkov_engine-lanes4_metal,bench_lanes,4
cherenkov_engine-lanes4_metal,bench_track_cycles,1024
cherenkov_engine-lanes4_metal,cell_area_um2,915677
cherenkov_engine-lanes4_metal,core_area_um2,3.37117e+06
cherenkov_engine-lanes4_metal,die_area_um2,3.48714e+06
cherenkov_engine-lanes4_metal,excepted_endpoints,31231
cherenkov_engine-lanes4_metal,exceptions,15
cherenkov_engine-lanes4_metal,hold_slack_ns,0.069122
cherenkov_engine-lanes4_metal,lane_cycles_per_track,4096
cherenkov_engine-lanes4_metal,mapped_nets_rerouted,51
cherenkov_engine-lanes4_metal,max_delays_ns,8.3167
cherenkov_engine-lanes4_metal,period_ns,8.3167
cherenkov_engine-lanes4_metal,power_mw,55.9405
cherenkov_engine-lanes4_metal,setup_slack_ns,0.797769
cherenkov_engine-lanes4_metal,synth_cells,41720
cherenkov_engine-lanes4_metal,timed_endpoints,59973
cherenkov_engine-lanes4_metal,wire_length_um,3.12788e+06
