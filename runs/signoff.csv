name,figure,value
egs_partition,bench_ramp_to_increment_cycles,31
egs_partition,bench_rx_to_tx_cycles,12
egs_partition,bench_samples_per_cycle,1
egs_partition,bench_traffic_end_ns,27153
egs_partition,bench_traffic_start_ns,14088
egs_partition,cell_area_um2,7294.61
egs_partition,core_area_um2,18312.6
egs_partition,die_area_um2,18925.6
egs_partition,excepted_endpoints,0
egs_partition,exceptions,2
egs_partition,hold_slack_ns,-0.010527
egs_partition,period_ns,1.0416
egs_partition,power_mw,36.9328
egs_partition,setup_slack_ns,0.046596
egs_partition,synth_cells,53883
egs_partition,timed_endpoints,18624
egs_partition,wire_length_um,228334
egs_top,bench_ramp_to_increment_cycles,14
egs_top,bench_rx_to_tx_cycles,12
egs_top,bench_samples_per_cycle,1
egs_top,bench_traffic_end_ns,27153
egs_top,bench_traffic_start_ns,14088
egs_top,cell_area_um2,5533.33
egs_top,core_area_um2,93491.4
egs_top,die_area_um2,94833.3
egs_top,excepted_endpoints,272
egs_top,exceptions,13
egs_top,hold_slack_ns,0.012271
egs_top,max_delays_ns,1
egs_top,period_ns,1.0416
egs_top,power_mw,168.941
egs_top,setup_slack_ns,0.029172
egs_top,synth_cells,40672
egs_top,timed_endpoints,15364
egs_top,wire_length_um,198327
