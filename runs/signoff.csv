name,figure,value
ace,bench_block_change_bytes_per_cycle,1
ace,bench_block_change_loss_cycles,0
ace,bench_cycles,42659
ace,bench_serial_mbps,903
ace,bench_short_block_mbps,506
ace,bench_throughput_mbps,901
ace,cell_area_um2,6037.51
ace,core_area_um2,11798.1
ace,die_area_um2,12993.9
ace,excepted_endpoints,8
ace,exceptions,6
ace,hold_slack_ns,0.003755
ace,max_delays_ns,7.222
ace,period_ns,1.111
ace,power_mw,44.7389
ace,setup_slack_ns,0.015344
ace,synth_cells,44872
ace,timed_endpoints,24632
ace,wire_length_um,206187
ace2,bench_block_change_bytes_per_cycle,1
ace2,bench_block_change_loss_cycles,0
ace2,bench_cycles,21399
ace2,bench_runs4_mbps,1803
ace2,bench_serial_mbps,914
ace2,bench_short_block_mbps,954
ace2,bench_throughput_mbps,1803
ace2,cell_area_um2,11680.6
ace2,core_area_um2,23070.1
ace2,die_area_um2,24730.1
ace2,excepted_endpoints,8
ace2,exceptions,6
ace2,hold_slack_ns,0.0052
ace2,max_delays_ns,7.222
ace2,period_ns,1.111
ace2,power_mw,88.6451
ace2,setup_slack_ns,0.022971
ace2,synth_cells,86987
ace2,timed_endpoints,47296
ace2,wire_length_um,392073
