name,figure,value
betanzos_dmc,bench_bytes_per_kcycle,5333
betanzos_dmc,bench_read_return_cycles,4
betanzos_dmc,cell_area_um2,9086.1
betanzos_dmc,core_area_um2,32973.1
betanzos_dmc,die_area_um2,34656
betanzos_dmc,excepted_endpoints,5844
betanzos_dmc,exceptions,17
betanzos_dmc,hold_slack_ns,0.001342
betanzos_dmc,max_delays_ns,11.176
betanzos_dmc,period_ns,1.176
betanzos_dmc,power_mw,81.1327
betanzos_dmc,setup_slack_ns,0.007074
betanzos_dmc,synth_cells,57654
betanzos_dmc,timed_endpoints,69320
betanzos_dmc,wire_length_um,647379
betanzos_dmc_narrow,bench_bytes_per_kcycle,5333
betanzos_dmc_narrow,bench_read_return_cycles,4
betanzos_dmc_narrow,cell_area_um2,9127.05
betanzos_dmc_narrow,core_area_um2,30433.7
betanzos_dmc_narrow,die_area_um2,32035.8
betanzos_dmc_narrow,excepted_endpoints,5844
betanzos_dmc_narrow,exceptions,17
betanzos_dmc_narrow,hold_slack_ns,0.002262
betanzos_dmc_narrow,max_delays_ns,11.176
betanzos_dmc_narrow,period_ns,1.176
betanzos_dmc_narrow,power_mw,81.2015
betanzos_dmc_narrow,setup_slack_ns,0.007279
betanzos_dmc_narrow,synth_cells,57654
betanzos_dmc_narrow,timed_endpoints,69320
betanzos_dmc_narrow,wire_length_um,687978
