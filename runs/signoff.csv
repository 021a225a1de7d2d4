name,figure,value
sabie_c2c,bench_credit_return_port_link_cycles,10.8
sabie_c2c,bench_rx_read_cycles_per_64b,5.01
sabie_c2c,bench_rx_read_cycles_per_64b_multi_id,5.01
sabie_c2c,bench_rx_read_cycles_per_64b_single_id,4.99
sabie_c2c,bench_tx_write_cycles_per_64b,5
sabie_c2c,cell_area_um2,5664.24
sabie_c2c,core_area_um2,14232.1
sabie_c2c,die_area_um2,14735.7
sabie_c2c,excepted_endpoints,9110
sabie_c2c,exceptions,38
sabie_c2c,hold_slack_ns,0.005412
sabie_c2c,max_delays_ns,0.8
sabie_c2c,period_ns,0.8889
sabie_c2c,power_mw,66.8924
sabie_c2c,setup_slack_ns,0.011314
sabie_c2c,synth_cells,26202
sabie_c2c,timed_endpoints,54739
sabie_c2c,wire_length_um,228634
sabie_c2c_1p25g,bench_credit_return_port_link_cycles,9.8
sabie_c2c_1p25g,bench_rx_read_cycles_per_64b,5
sabie_c2c_1p25g,bench_rx_read_cycles_per_64b_multi_id,5
sabie_c2c_1p25g,bench_rx_read_cycles_per_64b_single_id,5
sabie_c2c_1p25g,bench_tx_write_cycles_per_64b,5
sabie_c2c_1p25g,cell_area_um2,5626.7
sabie_c2c_1p25g,core_area_um2,14232.1
sabie_c2c_1p25g,die_area_um2,14735.7
sabie_c2c_1p25g,excepted_endpoints,8896
sabie_c2c_1p25g,exceptions,39
sabie_c2c_1p25g,hold_slack_ns,0.001411
sabie_c2c_1p25g,max_delays_ns,1.3
sabie_c2c_1p25g,period_ns,0.8
sabie_c2c_1p25g,power_mw,72.3915
sabie_c2c_1p25g,setup_slack_ns,-0.0036
sabie_c2c_1p25g,synth_cells,25852
sabie_c2c_1p25g,timed_endpoints,54399
sabie_c2c_1p25g,wire_length_um,225404
