name,figure,value
cherenkov_engine,bench_lanes,2
cherenkov_engine,bench_track_cycles,2048
cherenkov_engine,cell_area_um2,813980
cherenkov_engine,core_area_um2,3.37117e+06
cherenkov_engine,die_area_um2,3.48714e+06
cherenkov_engine,excepted_endpoints,28634
cherenkov_engine,exceptions,15
cherenkov_engine,hold_slack_ns,0.084236
cherenkov_engine,lane_cycles_per_track,4096
cherenkov_engine,max_delays_ns,8.3167
cherenkov_engine,period_ns,8.3167
cherenkov_engine,power_mw,40.0054
cherenkov_engine,setup_slack_ns,0.919015
cherenkov_engine,synth_cells,37213
cherenkov_engine,timed_endpoints,53912
cherenkov_engine,wire_length_um,2.86775e+06
