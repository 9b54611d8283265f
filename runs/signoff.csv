name,figure,value
check_partition,bench_throughput_mbps,3615
check_partition,cell_area_um2,9868.18
check_partition,core_area_um2,19153.7
check_partition,die_area_um2,19793.2
check_partition,excepted_endpoints,0
check_partition,exceptions,2
check_partition,hold_slack_ns,0.011221
check_partition,period_ns,1
check_partition,power_mw,36.3192
check_partition,setup_slack_ns,0.030231
check_partition,synth_cells,67354
check_partition,timed_endpoints,36756
check_partition,wire_length_um,408097
check_partition_eco,bench_throughput_mbps,3615
check_partition_eco,cell_area_um2,10125
check_partition_eco,core_area_um2,19153.7
check_partition_eco,die_area_um2,19793.2
check_partition_eco,excepted_endpoints,0
check_partition_eco,exceptions,2
check_partition_eco,hold_slack_ns,0.010198
check_partition_eco,period_ns,1
check_partition_eco,power_mw,36.5708
check_partition_eco,setup_slack_ns,0.022299
check_partition_eco,synth_cells,69151
check_partition_eco,timed_endpoints,36816
check_partition_eco,wire_length_um,452892
ldpc_decoder,bench_throughput_mbps,3615
ldpc_decoder,cell_area_um2,1203.19
ldpc_decoder,core_area_um2,124055
ldpc_decoder,die_area_um2,124140
ldpc_decoder,excepted_endpoints,24
ldpc_decoder,exceptions,6
ldpc_decoder,hold_slack_ns,0.010028
ldpc_decoder,max_delays_ns,1
ldpc_decoder,period_ns,1
ldpc_decoder,power_mw,198.61
ldpc_decoder,setup_slack_ns,0.035692
ldpc_decoder,synth_cells,5633
ldpc_decoder,timed_endpoints,10806
ldpc_decoder,wire_length_um,129570
ldpc_decoder_eco,bench_throughput_mbps,3615
ldpc_decoder_eco,cell_area_um2,1203.19
ldpc_decoder_eco,core_area_um2,124055
ldpc_decoder_eco,die_area_um2,124140
ldpc_decoder_eco,excepted_endpoints,24
ldpc_decoder_eco,exceptions,6
ldpc_decoder_eco,hold_slack_ns,0.010028
ldpc_decoder_eco,max_delays_ns,1
ldpc_decoder_eco,period_ns,1
ldpc_decoder_eco,power_mw,199.616
ldpc_decoder_eco,setup_slack_ns,0.035692
ldpc_decoder_eco,synth_cells,5633
ldpc_decoder_eco,timed_endpoints,10830
ldpc_decoder_eco,wire_length_um,129570
symbol_partition,bench_throughput_mbps,3615
symbol_partition,cell_area_um2,3545.23
symbol_partition,core_area_um2,15135.9
symbol_partition,die_area_um2,15725.6
symbol_partition,excepted_endpoints,0
symbol_partition,exceptions,2
symbol_partition,hold_slack_ns,0.0089
symbol_partition,period_ns,1
symbol_partition,power_mw,41.5592
symbol_partition,setup_slack_ns,0.009507
symbol_partition,synth_cells,19407
symbol_partition,timed_endpoints,15892
symbol_partition,wire_length_um,447647
