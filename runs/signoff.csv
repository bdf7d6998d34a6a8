name,figure,value
helena_vce,bench_credit_return_cycles,2
helena_vce,bench_cut_through_cycles,18
helena_vce,bench_cycles,27182
helena_vce,bench_every_length_throughput_pct,99.99
helena_vce,bench_rx_throughput_pct,100
helena_vce,bench_stop_ack_max_cycles,545
helena_vce,bench_tx_throughput_pct,99.99
helena_vce,bench_wrap_credit_return_cycles,2
helena_vce,bench_wrap_cut_through_cycles,19
helena_vce,cell_area_um2,706408
helena_vce,core_area_um2,5.37703e+06
helena_vce,die_area_um2,5.4728e+06
helena_vce,excepted_endpoints,11462
helena_vce,exceptions,16
helena_vce,hold_slack_ns,0.112296
helena_vce,max_delays_ns,9.4
helena_vce,period_ns,9.411
helena_vce,power_mw,26.7455
helena_vce,setup_slack_ns,0.589631
helena_vce,synth_cells,28273
helena_vce,timed_endpoints,37565
helena_vce,wire_length_um,2.87757e+06
helena_vce_link_lost,bench_credit_return_cycles,2
helena_vce_link_lost,bench_cut_through_cycles,18
helena_vce_link_lost,bench_cycles,27182
helena_vce_link_lost,bench_rx_throughput_pct,100
helena_vce_link_lost,bench_stop_ack_max_cycles,545
helena_vce_link_lost,bench_tx_throughput_pct,99.99
helena_vce_link_lost,cell_area_um2,696463
helena_vce_link_lost,core_area_um2,5.37703e+06
helena_vce_link_lost,die_area_um2,5.4728e+06
helena_vce_link_lost,excepted_endpoints,11460
helena_vce_link_lost,exceptions,16
helena_vce_link_lost,hold_slack_ns,0.106625
helena_vce_link_lost,max_delays_ns,9.4
helena_vce_link_lost,period_ns,9.411
helena_vce_link_lost,power_mw,26.3619
helena_vce_link_lost,setup_slack_ns,1.0539
helena_vce_link_lost,synth_cells,27374
helena_vce_link_lost,timed_endpoints,37569
helena_vce_link_lost,wire_length_um,2.96183e+06
helena_vce_sp,bench_credit_return_cycles,4
helena_vce_sp,bench_cut_through_cycles,18
helena_vce_sp,bench_cycles,27182
helena_vce_sp,bench_every_length_throughput_pct,99.99
helena_vce_sp,bench_rx_throughput_pct,100
helena_vce_sp,bench_stop_ack_max_cycles,545
helena_vce_sp,bench_tx_throughput_pct,99.99
helena_vce_sp,bench_wrap_credit_return_cycles,4
helena_vce_sp,bench_wrap_cut_through_cycles,19
helena_vce_sp,cell_area_um2,718653
helena_vce_sp,core_area_um2,3.31843e+06
helena_vce_sp,die_area_um2,3.39376e+06
helena_vce_sp,excepted_endpoints,11848
helena_vce_sp,exceptions,16
helena_vce_sp,hold_slack_ns,0.122918
helena_vce_sp,max_delays_ns,9.4
helena_vce_sp,period_ns,9.411
helena_vce_sp,power_mw,27.5196
helena_vce_sp,setup_slack_ns,0.596912
helena_vce_sp,synth_cells,28739
helena_vce_sp,timed_endpoints,38973
helena_vce_sp,wire_length_um,2.88476e+06
