name,figure,value
helena_vce,bench_credit_return_cycles,2
helena_vce,bench_cut_through_cycles,18
helena_vce,bench_cycles,27182
helena_vce,bench_rx_throughput_pct,100
helena_vce,bench_stop_ack_max_cycles,545
helena_vce,bench_tx_throughput_pct,99.99
helena_vce,cell_area_um2,720480
helena_vce,core_area_um2,5.37703e+06
helena_vce,die_area_um2,5.4728e+06
helena_vce,excepted_endpoints,11456
helena_vce,exceptions,16
helena_vce,hold_slack_ns,0.124856
helena_vce,max_delays_ns,9.4
helena_vce,period_ns,9.411
helena_vce,power_mw,43.7569
helena_vce,setup_slack_ns,0.937326
helena_vce,synth_cells,34033
helena_vce,timed_endpoints,36517
helena_vce,wire_length_um,3.07181e+06
