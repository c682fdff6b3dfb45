name,figure,value
ftc,bench_cycles_per_flit,3.999
ftc,cell_area_um2,8462.25
ftc,core_area_um2,18165.7
ftc,die_area_um2,19424.2
ftc,excepted_endpoints,240
ftc,exceptions,26
ftc,hold_slack_ns,0.006304
ftc,max_delays_ns,0.9
ftc,period_ns,1
ftc,power_mw,87.7265
ftc,setup_slack_ns,0.107281
ftc,synth_cells,50246
ftc,timed_endpoints,43123
ftc,wire_length_um,475137
ftc_1200,bench_cycles_per_flit,4.801
ftc_1200,bench_drain_cycles_per_flit,4
ftc_1200,cell_area_um2,8565.52
ftc_1200,core_area_um2,18165.7
ftc_1200,die_area_um2,19424.2
ftc_1200,excepted_endpoints,240
ftc_1200,exceptions,26
ftc_1200,hold_slack_ns,0.007684
ftc_1200,max_delays_ns,2.25
ftc_1200,period_ns,0.833
ftc_1200,power_mw,93.3627
ftc_1200,setup_slack_ns,0.034571
ftc_1200,synth_cells,50353
ftc_1200,timed_endpoints,43167
ftc_1200,wire_length_um,455119
ftc_deep,bench_cycles_per_flit,4.801
ftc_deep,bench_drain_cycles_per_flit,4
ftc_deep,bench_flits_before_refusal,34
ftc_deep,cell_area_um2,8584.32
ftc_deep,core_area_um2,18788.5
ftc_deep,die_area_um2,20068.1
ftc_deep,excepted_endpoints,244
ftc_deep,exceptions,26
ftc_deep,hold_slack_ns,0.007174
ftc_deep,max_delays_ns,2.25
ftc_deep,period_ns,0.833
ftc_deep,power_mw,97.8196
ftc_deep,setup_slack_ns,0.013347
ftc_deep,synth_cells,50006
ftc_deep,timed_endpoints,43227
ftc_deep,wire_length_um,482538
ftc_deep_lp,bench_cycles_per_flit,4.801
ftc_deep_lp,bench_drain_cycles_per_flit,4
ftc_deep_lp,bench_flits_before_refusal,34
ftc_deep_lp,cell_area_um2,8594.68
ftc_deep_lp,core_area_um2,18788.5
ftc_deep_lp,die_area_um2,20068.1
ftc_deep_lp,excepted_endpoints,246
ftc_deep_lp,exceptions,26
ftc_deep_lp,hold_slack_ns,0.009444
ftc_deep_lp,max_delays_ns,2.25
ftc_deep_lp,period_ns,0.833
ftc_deep_lp,power_mw,89.9317
ftc_deep_lp,setup_slack_ns,0.025436
ftc_deep_lp,synth_cells,50358
ftc_deep_lp,timed_endpoints,43335
ftc_deep_lp,wire_length_um,486259
ftc_deep_metal,bench_cycles_per_flit,4.801
ftc_deep_metal,bench_drain_cycles_per_flit,4
ftc_deep_metal,bench_flits_before_refusal,34
ftc_deep_metal,cell_area_um2,8654.85
ftc_deep_metal,core_area_um2,18788.5
ftc_deep_metal,die_area_um2,20068.1
ftc_deep_metal,excepted_endpoints,244
ftc_deep_metal,exceptions,26
ftc_deep_metal,hold_slack_ns,0.007175
ftc_deep_metal,max_delays_ns,2.25
ftc_deep_metal,period_ns,0.833
ftc_deep_metal,power_mw,97.8211
ftc_deep_metal,setup_slack_ns,0.013357
ftc_deep_metal,synth_cells,49958
ftc_deep_metal,timed_endpoints,43227
ftc_deep_metal,wire_length_um,483008
ftc_deep_spares,bench_cycles_per_flit,4.801
ftc_deep_spares,bench_drain_cycles_per_flit,4
ftc_deep_spares,bench_flits_before_refusal,34
ftc_deep_spares,cell_area_um2,8654.85
ftc_deep_spares,core_area_um2,18788.5
ftc_deep_spares,die_area_um2,20068.1
ftc_deep_spares,excepted_endpoints,244
ftc_deep_spares,exceptions,26
ftc_deep_spares,hold_slack_ns,0.007175
ftc_deep_spares,max_delays_ns,2.25
ftc_deep_spares,period_ns,0.833
ftc_deep_spares,power_mw,97.821
ftc_deep_spares,setup_slack_ns,0.013357
ftc_deep_spares,synth_cells,50006
ftc_deep_spares,timed_endpoints,43227
ftc_deep_spares,wire_length_um,482966
ftc_eco1,bench_cycles_per_flit,3.999
ftc_eco1,cell_area_um2,8481.52
ftc_eco1,core_area_um2,18165.7
ftc_eco1,die_area_um2,19424.2
ftc_eco1,excepted_endpoints,240
ftc_eco1,exceptions,26
ftc_eco1,hold_slack_ns,0.006869
ftc_eco1,max_delays_ns,0.9
ftc_eco1,period_ns,1
ftc_eco1,power_mw,87.694
ftc_eco1,setup_slack_ns,0.107209
ftc_eco1,synth_cells,49953
ftc_eco1,timed_endpoints,43167
ftc_eco1,wire_length_um,477021
