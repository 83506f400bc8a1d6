name,figure,value
ace,bench_block_change_bytes_per_cycle,1
ace,bench_block_change_loss_cycles,0
ace,bench_cycles,42657
ace,bench_serial_mbps,903
ace,bench_short_block_mbps,506
ace,bench_throughput_mbps,901
ace,cell_area_um2,6112.29
ace,core_area_um2,11798.1
ace,die_area_um2,12993.9
ace,excepted_endpoints,8
ace,exceptions,6
ace,hold_slack_ns,0.002695
ace,max_delays_ns,7.222
ace,period_ns,1.111
ace,power_mw,44.8664
ace,setup_slack_ns,0.02145
ace,synth_cells,45230
ace,timed_endpoints,24632
ace,wire_length_um,216047
ace2,bench_block_change_bytes_per_cycle,1
ace2,bench_block_change_loss_cycles,0
ace2,bench_cycles,21397
ace2,bench_runs4_mbps,1803
ace2,bench_serial_mbps,914
ace2,bench_short_block_mbps,964
ace2,bench_throughput_mbps,1803
ace2,cell_area_um2,11858.3
ace2,core_area_um2,23070.1
ace2,die_area_um2,24730.1
ace2,excepted_endpoints,8
ace2,exceptions,6
ace2,hold_slack_ns,0.004236
ace2,max_delays_ns,7.222
ace2,period_ns,1.111
ace2,power_mw,88.99
ace2,setup_slack_ns,0.015177
ace2,synth_cells,87818
ace2,timed_endpoints,47296
ace2,wire_length_um,394704
