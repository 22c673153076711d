name,figure,value
betanzos_dmc,bench_bytes_per_kcycle,5333
betanzos_dmc,bench_read_return_cycles,4
betanzos_dmc,cell_area_um2,9740.04
betanzos_dmc,core_area_um2,32973.1
betanzos_dmc,die_area_um2,34656
betanzos_dmc,excepted_endpoints,6018
betanzos_dmc,exceptions,13
betanzos_dmc,hold_slack_ns,0.002502
betanzos_dmc,max_delays_ns,11.176
betanzos_dmc,period_ns,1.176
betanzos_dmc,power_mw,81.2358
betanzos_dmc,setup_slack_ns,-0.121187
betanzos_dmc,synth_cells,58059
betanzos_dmc,timed_endpoints,68864
betanzos_dmc,wire_length_um,704539
