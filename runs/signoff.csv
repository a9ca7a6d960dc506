name,figure,value
egs_partition,bench_ramp_to_increment_cycles,31
egs_partition,bench_rx_to_tx_cycles,12
egs_partition,bench_samples_per_cycle,1
egs_partition,bench_traffic_end_ns,27153
egs_partition,bench_traffic_start_ns,14088
egs_partition,cell_area_um2,7069.58
egs_partition,core_area_um2,18020.2
egs_partition,die_area_um2,18635.1
egs_partition,energy_per_cycle_pj,22.4945
egs_partition,excepted_endpoints,0
egs_partition,exceptions,2
egs_partition,hold_slack_ns,0.005014
egs_partition,logic_energy_per_cycle_pj,9.43045
egs_partition,period_ns,1.0416
egs_partition,power_mw,21.5961
egs_partition,setup_slack_ns,0.062871
egs_partition,synth_cells,52145
egs_partition,timed_endpoints,18736
egs_partition,wire_length_um,226097
egs_partition_eco,bench_ramp_to_increment_cycles,31
egs_partition_eco,bench_rx_to_tx_cycles,12
egs_partition_eco,bench_samples_per_cycle,1
egs_partition_eco,bench_traffic_end_ns,26625
egs_partition_eco,bench_traffic_start_ns,14086
egs_partition_eco,cell_area_um2,7089.01
egs_partition_eco,core_area_um2,18312.6
egs_partition_eco,die_area_um2,18925.6
egs_partition_eco,energy_per_cycle_pj,21.8761
egs_partition_eco,excepted_endpoints,0
egs_partition_eco,exceptions,2
egs_partition_eco,hold_slack_ns,0.008512
egs_partition_eco,logic_energy_per_cycle_pj,9.3325
egs_partition_eco,period_ns,1
egs_partition_eco,power_mw,21.8761
egs_partition_eco,setup_slack_ns,0.032472
egs_partition_eco,synth_cells,52145
egs_partition_eco,timed_endpoints,18736
egs_partition_eco,wire_length_um,228267
egs_top,bench_ramp_to_increment_cycles,31
egs_top,bench_rx_to_tx_cycles,12
egs_top,bench_samples_per_cycle,1
egs_top,bench_traffic_end_ns,27153
egs_top,bench_traffic_start_ns,14088
egs_top,cell_area_um2,5739.91
egs_top,core_area_um2,92251
egs_top,die_area_um2,93608.4
egs_top,energy_per_cycle_pj,105.956
egs_top,excepted_endpoints,272
egs_top,exceptions,13
egs_top,hold_slack_ns,0.002353
egs_top,logic_energy_per_cycle_pj,11.4258
egs_top,max_delays_ns,1
egs_top,period_ns,1.0416
egs_top,power_mw,101.724
egs_top,setup_slack_ns,0.02813
egs_top,synth_cells,43419
egs_top,timed_endpoints,16664
egs_top,wire_length_um,209864
egs_top_eco,bench_ramp_to_increment_cycles,31
egs_top_eco,bench_rx_to_tx_cycles,12
egs_top_eco,bench_samples_per_cycle,1
egs_top_eco,bench_traffic_end_ns,26625
egs_top_eco,bench_traffic_start_ns,14086
egs_top_eco,cell_area_um2,5686.03
egs_top_eco,core_area_um2,93491.4
egs_top_eco,die_area_um2,94830.5
egs_top_eco,energy_per_cycle_pj,103.157
egs_top_eco,excepted_endpoints,272
egs_top_eco,exceptions,13
egs_top_eco,hold_slack_ns,0.006744
egs_top_eco,logic_energy_per_cycle_pj,11.2791
egs_top_eco,max_delays_ns,1
egs_top_eco,period_ns,1
egs_top_eco,power_mw,103.157
egs_top_eco,setup_slack_ns,0.011622
egs_top_eco,synth_cells,43419
egs_top_eco,timed_endpoints,16664
egs_top_eco,wire_length_um,209428
