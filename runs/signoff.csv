name,figure,value
loess_h2s,bench_activity_end_ns,4931
loess_h2s,bench_activity_start_ns,2506.7
loess_h2s,bench_gpixels_per_s,2.2501
loess_h2s,cell_area_um2,8220.35
loess_h2s,core_area_um2,49308.8
loess_h2s,die_area_um2,50299.5
loess_h2s,excepted_endpoints,668
loess_h2s,exceptions,22
loess_h2s,hold_slack_ns,0.007549
loess_h2s,max_delays_ns,6.35017
loess_h2s,period_ns,0.888889
loess_h2s,power_mw,148.235
loess_h2s,setup_slack_ns,0.019148
loess_h2s,synth_cells,43102
loess_h2s,timed_endpoints,49697
loess_h2s,wire_length_um,624042
loess_h2s_ro_write_error,bench_activity_end_ns,4931
loess_h2s_ro_write_error,bench_activity_start_ns,2506.7
loess_h2s_ro_write_error,bench_gpixels_per_s,2.2501
loess_h2s_ro_write_error,cell_area_um2,8218.8
loess_h2s_ro_write_error,core_area_um2,49308.8
loess_h2s_ro_write_error,die_area_um2,50299.5
loess_h2s_ro_write_error,excepted_endpoints,670
loess_h2s_ro_write_error,exceptions,22
loess_h2s_ro_write_error,hold_slack_ns,0.00873
loess_h2s_ro_write_error,max_delays_ns,6.35017
loess_h2s_ro_write_error,period_ns,0.888889
loess_h2s_ro_write_error,power_mw,146.493
loess_h2s_ro_write_error,setup_slack_ns,0.035803
loess_h2s_ro_write_error,synth_cells,43074
loess_h2s_ro_write_error,timed_endpoints,49655
loess_h2s_ro_write_error,wire_length_um,615770
