name,figure,value
psync,bench_correction_latency_loop_edges,11
psync,bench_slave_update_pct,100
psync,cell_area_um2,195264
psync,core_area_um2,7.5748e+06
psync,die_area_um2,7.69296e+06
psync,excepted_endpoints,22
psync,exceptions,10
psync,hold_slack_ns,0.09412
psync,max_delays_ns,12.5
psync,period_ns,7.5193
psync,power_mw,184.237
psync,setup_slack_ns,0.40521
psync,synth_cells,11306
psync,timed_endpoints,6035
psync,wire_length_um,1.13166e+06
psync_track,bench_correction_latency_loop_edges,11
psync_track,bench_slave_update_pct,100
psync_track,cell_area_um2,765708
psync_track,core_area_um2,1.5835e+06
psync_track,die_area_um2,1.62209e+06
psync_track,excepted_endpoints,0
psync_track,exceptions,5
psync_track,hold_slack_ns,0.033966
psync_track,period_ns,7.5193
psync_track,power_mw,44.5907
psync_track,setup_slack_ns,0.034302
psync_track,synth_cells,41881
psync_track,timed_endpoints,27260
psync_track,wire_length_um,2.18897e+06
