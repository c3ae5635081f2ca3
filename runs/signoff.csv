name,figure,value
oruro_pgo,bench_cycles,164297
oruro_pgo,bench_fma_lanes,2
oruro_pgo,bench_update_interval_cycles,108
oruro_pgo,cell_area_um2,20690.9
oruro_pgo,core_area_um2,137750
oruro_pgo,die_area_um2,141169
oruro_pgo,excepted_endpoints,968
oruro_pgo,exceptions,14
oruro_pgo,hold_slack_ns,0.012911
oruro_pgo,max_delays_ns,10.833
oruro_pgo,outline_aspect,1.98381
oruro_pgo,period_ns,0.833
oruro_pgo,power_mw,299.444
oruro_pgo,setup_slack_ns,0.024299
oruro_pgo,synth_cells,86781
oruro_pgo,timed_endpoints,135772
oruro_pgo,update_lane_cycles,216
oruro_pgo,wire_length_um,2.82432e+06
