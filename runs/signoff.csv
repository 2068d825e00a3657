name,figure,value
cbr_part,bench_cycles,3274
cbr_part,bench_fetch_lines_per_cycle,2
cbr_part,bench_merges_per_cycle,1
cbr_part,cell_area_um2,8698.53
cbr_part,core_area_um2,31303.9
cbr_part,die_area_um2,32130.2
cbr_part,excepted_endpoints,0
cbr_part,exceptions,2
cbr_part,hold_slack_ns,0.004434
cbr_part,period_ns,0.7407
cbr_part,power_mw,99.543
cbr_part,setup_slack_ns,0.010037
cbr_part,synth_cells,47047
cbr_part,timed_endpoints,41772
cbr_part,wire_length_um,705923
cbr_part_eco,bench_cycles,3274
cbr_part_eco,bench_fetch_lines_per_cycle,2
cbr_part_eco,bench_merges_per_cycle,1
cbr_part_eco,cell_area_um2,8855.76
cbr_part_eco,core_area_um2,31258.4
cbr_part_eco,die_area_um2,32083.8
cbr_part_eco,excepted_endpoints,0
cbr_part_eco,exceptions,2
cbr_part_eco,hold_slack_ns,0.000883
cbr_part_eco,period_ns,0.7407
cbr_part_eco,power_mw,99.7776
cbr_part_eco,setup_slack_ns,0.019754
cbr_part_eco,synth_cells,46247
cbr_part_eco,timed_endpoints,41772
cbr_part_eco,wire_length_um,699356
cbr_top,bench_cycles,3274
cbr_top,bench_fetch_lines_per_cycle,2
cbr_top,bench_merges_per_cycle,1
cbr_top,cell_area_um2,18535
cbr_top,core_area_um2,246565
cbr_top,die_area_um2,255179
cbr_top,excepted_endpoints,804
cbr_top,exceptions,14
cbr_top,hold_slack_ns,0.000328
cbr_top,max_delays_ns,0.7407
cbr_top,period_ns,0.7407
cbr_top,power_mw,549.599
cbr_top,setup_slack_ns,-0.010196
cbr_top,synth_cells,70388
cbr_top,timed_endpoints,95120
cbr_top,wire_length_um,2.935e+06
cbr_top_eco,bench_cycles,3274
cbr_top_eco,bench_fetch_lines_per_cycle,2
cbr_top_eco,bench_merges_per_cycle,1
cbr_top_eco,cell_area_um2,19232.7
cbr_top_eco,core_area_um2,246565
cbr_top_eco,die_area_um2,255179
cbr_top_eco,excepted_endpoints,800
cbr_top_eco,exceptions,14
cbr_top_eco,hold_slack_ns,0.00125
cbr_top_eco,max_delays_ns,0.7407
cbr_top_eco,period_ns,0.7407
cbr_top_eco,power_mw,553.086
cbr_top_eco,setup_slack_ns,0.000469
cbr_top_eco,synth_cells,69239
cbr_top_eco,timed_endpoints,94952
cbr_top_eco,wire_length_um,2.94194e+06
