name,figure,value
betanzos_dmc,bench_bytes_per_kcycle,5333
betanzos_dmc,bench_read_return_cycles,4
betanzos_dmc,cell_area_um2,9244.23
betanzos_dmc,core_area_um2,32973.1
betanzos_dmc,die_area_um2,34656
betanzos_dmc,excepted_endpoints,6224
betanzos_dmc,exceptions,13
betanzos_dmc,hold_slack_ns,0.002684
betanzos_dmc,max_delays_ns,11.176
betanzos_dmc,period_ns,1.176
betanzos_dmc,power_mw,81.1938
betanzos_dmc,setup_slack_ns,0.005188
betanzos_dmc,synth_cells,58262
betanzos_dmc,timed_endpoints,69290
betanzos_dmc,wire_length_um,663642
betanzos_dmc_narrow,bench_bytes_per_kcycle,5333
betanzos_dmc_narrow,bench_read_return_cycles,4
betanzos_dmc_narrow,cell_area_um2,9232.71
betanzos_dmc_narrow,core_area_um2,30433.7
betanzos_dmc_narrow,die_area_um2,32035.8
betanzos_dmc_narrow,excepted_endpoints,6224
betanzos_dmc_narrow,exceptions,13
betanzos_dmc_narrow,hold_slack_ns,0.002161
betanzos_dmc_narrow,max_delays_ns,11.176
betanzos_dmc_narrow,period_ns,1.176
betanzos_dmc_narrow,power_mw,81.3883
betanzos_dmc_narrow,setup_slack_ns,0.011534
betanzos_dmc_narrow,synth_cells,58262
betanzos_dmc_narrow,timed_endpoints,69290
betanzos_dmc_narrow,wire_length_um,699940
