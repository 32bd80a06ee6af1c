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
hdm-1.3,bench_block_cycles,2086
hdm-1.3,cell_area_um2,726807
hdm-1.3,core_area_um2,3.64796e+06
hdm-1.3,die_area_um2,3.73368e+06
hdm-1.3,excepted_endpoints,11102
hdm-1.3,exceptions,16
hdm-1.3,hold_slack_ns,0.103892
hdm-1.3,max_delays_ns,33.333
hdm-1.3,period_ns,8.333
hdm-1.3,power_mw,48.4734
hdm-1.3,setup_slack_ns,0.379555
hdm-1.3,synth_cells,29928
hdm-1.3,timed_endpoints,39062
hdm-1.3,wire_length_um,2.75547e+06
hdm-1.4,bench_block_cycles,2086
hdm-1.4,cell_area_um2,762522
hdm-1.4,core_area_um2,3.64796e+06
hdm-1.4,die_area_um2,3.73368e+06
hdm-1.4,excepted_endpoints,11606
hdm-1.4,exceptions,16
hdm-1.4,hold_slack_ns,0.076931
hdm-1.4,max_delays_ns,33.333
hdm-1.4,period_ns,8.333
hdm-1.4,power_mw,49.345
hdm-1.4,setup_slack_ns,0.360718
hdm-1.4,synth_cells,31287
hdm-1.4,timed_endpoints,40128
hdm-1.4,wire_length_um,2.82488e+06
hdm-1.5,bench_block_cycles,2086
hdm-1.5,cell_area_um2,762522
hdm-1.5,core_area_um2,3.64796e+06
hdm-1.5,die_area_um2,3.73368e+06
hdm-1.5,excepted_endpoints,11606
hdm-1.5,exceptions,16
hdm-1.5,hold_slack_ns,0.076898
hdm-1.5,max_delays_ns,33.333
hdm-1.5,period_ns,8.333
hdm-1.5,power_mw,49.4681
hdm-1.5,setup_slack_ns,0.360718
hdm-1.5,synth_cells,31295
hdm-1.5,timed_endpoints,40130
hdm-1.5,wire_length_um,2.82599e+06
hdm-1.6,bench_block_cycles,2086
hdm-1.6,bench_memtest_cycles,24596
hdm-1.6,cell_area_um2,801538
hdm-1.6,core_area_um2,3.64796e+06
hdm-1.6,die_area_um2,3.73368e+06
hdm-1.6,excepted_endpoints,12248
hdm-1.6,exceptions,16
hdm-1.6,hold_slack_ns,0.067614
hdm-1.6,max_delays_ns,33.333
hdm-1.6,period_ns,8.333
hdm-1.6,power_mw,49.8494
hdm-1.6,setup_slack_ns,0.342485
hdm-1.6,synth_cells,32806
hdm-1.6,timed_endpoints,44330
hdm-1.6,wire_length_um,3.01631e+06
hdm-140,bench_block_cycles,2093
hdm-140,cell_area_um2,827337
hdm-140,core_area_um2,3.64796e+06
hdm-140,die_area_um2,3.73368e+06
hdm-140,excepted_endpoints,12146
hdm-140,exceptions,16
hdm-140,hold_slack_ns,0.098685
hdm-140,max_delays_ns,32.142
hdm-140,period_ns,7.142
hdm-140,power_mw,87.9292
hdm-140,setup_slack_ns,0.1194
hdm-140,synth_cells,38754
hdm-140,timed_endpoints,41970
hdm-140,wire_length_um,3.06111e+06
