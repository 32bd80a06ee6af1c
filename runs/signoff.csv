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
