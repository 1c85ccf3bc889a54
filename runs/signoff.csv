name,figure,value
samarkand_dsm,bench_input_samples_per_cycle,1
samarkand_dsm,bench_latency_cycles,29
samarkand_dsm,bench_latency_spread_cycles,0
samarkand_dsm,bench_output_samples_per_cycle,4
samarkand_dsm,cell_area_um2,15087.4
samarkand_dsm,core_area_um2,38027.6
samarkand_dsm,die_area_um2,38882.5
samarkand_dsm,excepted_endpoints,738
samarkand_dsm,exceptions,28
samarkand_dsm,hold_slack_ns,0.006075
samarkand_dsm,max_delays_ns,0.7
samarkand_dsm,period_ns,0.888889
samarkand_dsm,power_mw,86.1339
samarkand_dsm,setup_slack_ns,0.007778
samarkand_dsm,synth_cells,99402
samarkand_dsm,timed_endpoints,45454
samarkand_dsm,wire_length_um,535937
