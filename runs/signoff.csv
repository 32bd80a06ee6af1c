name,figure,value
hdm,bench_block_cycles,2086
hdm,cell_area_um2,763768
hdm,core_area_um2,3.64796e+06
hdm,die_area_um2,3.73368e+06
hdm,excepted_endpoints,11028
hdm,exceptions,16
hdm,hold_slack_ns,0.08621
hdm,max_delays_ns,33.333
hdm,period_ns,8.333
hdm,power_mw,70.0755
hdm,setup_slack_ns,0.951844
hdm,synth_cells,36559
hdm,timed_endpoints,38640
hdm,wire_length_um,2.69175e+06
hdm-1.1,bench_block_cycles,2086
hdm-1.1,cell_area_um2,771488
hdm-1.1,core_area_um2,3.64796e+06
hdm-1.1,die_area_um2,3.73368e+06
hdm-1.1,excepted_endpoints,11086
hdm-1.1,exceptions,16
hdm-1.1,hold_slack_ns,0.06528
hdm-1.1,max_delays_ns,33.333
hdm-1.1,period_ns,8.333
hdm-1.1,power_mw,70.3789
hdm-1.1,setup_slack_ns,0.194371
hdm-1.1,synth_cells,37097
hdm-1.1,timed_endpoints,38814
hdm-1.1,wire_length_um,2.7503e+06
