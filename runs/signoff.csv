name,figure,value
psync,bench_correction_latency_loop_edges,11
psync,bench_slave_update_pct,100
psync,cell_area_um2,219303
psync,core_area_um2,7.5748e+06
psync,die_area_um2,7.69296e+06
psync,excepted_endpoints,28
psync,exceptions,10
psync,hold_slack_ns,0.123884
psync,max_delays_ns,12.5
psync,period_ns,7.5193
psync,power_mw,185.769
psync,setup_slack_ns,0.831304
psync,synth_cells,11583
psync,timed_endpoints,6052
psync,wire_length_um,1.17287e+06
psync_c5,bench_correction_latency_loop_edges,11
psync_c5,bench_slave_update_pct,100
psync_c5,cell_area_um2,218918
psync_c5,core_area_um2,1.19159e+07
psync_c5,die_area_um2,1.2064e+07
psync_c5,excepted_endpoints,24
psync_c5,exceptions,10
psync_c5,hold_slack_ns,0.069545
psync_c5,max_delays_ns,12.5
psync_c5,period_ns,7.5193
psync_c5,power_mw,298.587
psync_c5,setup_slack_ns,0.665385
psync_c5,timed_endpoints,6729
psync_c5,wire_length_um,1.42299e+06
psync_track,bench_correction_latency_loop_edges,11
psync_track,bench_slave_update_pct,100
psync_track,cell_area_um2,771467
psync_track,core_area_um2,1.5835e+06
psync_track,die_area_um2,1.62209e+06
psync_track,excepted_endpoints,0
psync_track,exceptions,5
psync_track,hold_slack_ns,0.071728
psync_track,period_ns,7.5193
psync_track,power_mw,44.9476
psync_track,setup_slack_ns,0.418553
psync_track,synth_cells,41310
psync_track,timed_endpoints,27658
psync_track,wire_length_um,2.2092e+06
psync_track_c5,bench_correction_latency_loop_edges,11
psync_track_c5,bench_slave_update_pct,100
psync_track_c5,cell_area_um2,1.1959e+06
psync_track_c5,core_area_um2,2.47776e+06
psync_track_c5,die_area_um2,2.52597e+06
psync_track_c5,excepted_endpoints,0
psync_track_c5,exceptions,5
psync_track_c5,hold_slack_ns,0.013326
psync_track_c5,period_ns,7.5193
psync_track_c5,power_mw,73.0542
psync_track_c5,setup_slack_ns,0.011618
psync_track_c5,timed_endpoints,43443
psync_track_c5,wire_length_um,3.56137e+06
