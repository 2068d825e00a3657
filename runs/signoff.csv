name,figure,value
cbr_part,bench_cycles,3274
cbr_part,bench_fetch_lines_per_cycle,2
cbr_part,bench_merges_per_cycle,1
cbr_part,cell_area_um2,8796.9
cbr_part,core_area_um2,31258.4
cbr_part,die_area_um2,32083.8
cbr_part,excepted_endpoints,0
cbr_part,exceptions,2
cbr_part,hold_slack_ns,0.005734
cbr_part,period_ns,0.7407
cbr_part,power_mw,99.437
cbr_part,setup_slack_ns,0.014325
cbr_part,synth_cells,46968
cbr_part,timed_endpoints,41472
cbr_part,wire_length_um,691746
