name,figure,value
ftc,bench_cycles_per_flit,3.999
ftc,cell_area_um2,8536.93
ftc,core_area_um2,18165.7
ftc,die_area_um2,19424.2
ftc,excepted_endpoints,240
ftc,exceptions,26
ftc,hold_slack_ns,0.003656
ftc,max_delays_ns,0.9
ftc,period_ns,1
ftc,power_mw,88.4727
ftc,setup_slack_ns,0.118455
ftc,synth_cells,50093
ftc,timed_endpoints,43123
ftc,wire_length_um,478858
