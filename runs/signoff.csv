name,figure,value
egs_partition,bench_ramp_to_increment_cycles,31
egs_partition,bench_rx_to_tx_cycles,12
egs_partition,bench_samples_per_cycle,1
egs_partition,bench_traffic_end_ns,27177
egs_partition,bench_traffic_start_ns,14112
egs_partition,cell_area_um2,7251.79
egs_partition,core_area_um2,18020.2
egs_partition,die_area_um2,18635.1
egs_partition,energy_per_cycle_pj,22.585
egs_partition,excepted_endpoints,0
egs_partition,exceptions,2
egs_partition,hold_slack_ns,0.011224
egs_partition,logic_energy_per_cycle_pj,9.52096
egs_partition,period_ns,1.0416
egs_partition,power_mw,21.683
egs_partition,setup_slack_ns,0.051072
egs_partition,synth_cells,52811
egs_partition,timed_endpoints,19800
egs_partition,wire_length_um,231787
egs_partition_eco,bench_ramp_to_increment_cycles,31
egs_partition_eco,bench_rx_to_tx_cycles,12
egs_partition_eco,bench_samples_per_cycle,1
egs_partition_eco,bench_traffic_end_ns,26649
egs_partition_eco,bench_traffic_start_ns,14110
egs_partition_eco,cell_area_um2,7251.79
egs_partition_eco,core_area_um2,18020.2
egs_partition_eco,die_area_um2,18635.1
egs_partition_eco,energy_per_cycle_pj,21.8971
egs_partition_eco,excepted_endpoints,0
egs_partition_eco,exceptions,2
egs_partition_eco,hold_slack_ns,0.011224
egs_partition_eco,logic_energy_per_cycle_pj,9.35344
egs_partition_eco,period_ns,1
egs_partition_eco,power_mw,21.8971
egs_partition_eco,setup_slack_ns,0.037205
egs_partition_eco,synth_cells,52811
egs_partition_eco,timed_endpoints,19800
egs_partition_eco,wire_length_um,231787
egs_top,bench_ramp_to_increment_cycles,31
egs_top,bench_rx_to_tx_cycles,12
egs_top,bench_samples_per_cycle,1
egs_top,bench_traffic_end_ns,27177
egs_top,bench_traffic_start_ns,14112
egs_top,cell_area_um2,5751.77
egs_top,core_area_um2,92251
egs_top,die_area_um2,93608.4
egs_top,energy_per_cycle_pj,106.355
egs_top,excepted_endpoints,272
egs_top,exceptions,13
egs_top,hold_slack_ns,0.006566
egs_top,logic_energy_per_cycle_pj,11.4632
egs_top,max_delays_ns,1
egs_top,period_ns,1.0416
egs_top,power_mw,102.107
egs_top,setup_slack_ns,0.025979
egs_top,synth_cells,43646
egs_top,timed_endpoints,16684
egs_top,wire_length_um,208669
egs_top_eco,bench_ramp_to_increment_cycles,31
egs_top_eco,bench_rx_to_tx_cycles,12
egs_top_eco,bench_samples_per_cycle,1
egs_top_eco,bench_traffic_end_ns,26649
egs_top_eco,bench_traffic_start_ns,14110
egs_top_eco,cell_area_um2,5751.77
egs_top_eco,core_area_um2,92251
egs_top_eco,die_area_um2,93608.4
egs_top_eco,energy_per_cycle_pj,103.3
egs_top_eco,excepted_endpoints,272
egs_top_eco,exceptions,13
egs_top_eco,hold_slack_ns,0.006857
egs_top_eco,logic_energy_per_cycle_pj,11.3394
egs_top_eco,max_delays_ns,1
egs_top_eco,period_ns,1
egs_top_eco,power_mw,103.3
egs_top_eco,setup_slack_ns,0.018807
egs_top_eco,synth_cells,43646
egs_top_eco,timed_endpoints,16684
egs_top_eco,wire_length_um,208671
