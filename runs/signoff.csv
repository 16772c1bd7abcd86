name,figure,value
smlc,bench_read_line_cycles,5
smlc,bench_read_line_cycles_four_ids,5
smlc,bench_read_line_cycles_four_ids_from_ns,3672
smlc,bench_read_line_cycles_four_ids_to_ns,4412
smlc,bench_read_line_cycles_from_ns,1924
smlc,bench_read_line_cycles_one_id,5
smlc,bench_read_line_cycles_one_id_from_ns,1326
smlc,bench_read_line_cycles_one_id_to_ns,2066
smlc,bench_read_line_cycles_to_ns,4884
smlc,bench_write_line_cycles,5.17
smlc,cell_area_um2,12952.7
smlc,core_area_um2,28784.9
smlc,die_area_um2,29537.9
smlc,excepted_endpoints,15510
smlc,exceptions,19
smlc,hold_slack_ns,0.006861
smlc,max_delays_ns,10.7407
smlc,period_ns,0.7407
smlc,power_mw,245.171
smlc,setup_slack_ns,0.035483
smlc,synth_cells,65092
smlc,timed_endpoints,81841
smlc,wire_length_um,677425
smlc_1500,bench_read_line_cycles,5
smlc_1500,bench_read_line_cycles_four_ids,5
smlc_1500,bench_read_line_cycles_four_ids_from_ns,3310
smlc_1500,bench_read_line_cycles_four_ids_to_ns,3976
smlc_1500,bench_read_line_cycles_from_ns,1731
smlc_1500,bench_read_line_cycles_one_id,5
smlc_1500,bench_read_line_cycles_one_id_from_ns,1199
smlc_1500,bench_read_line_cycles_one_id_to_ns,1865
smlc_1500,bench_read_line_cycles_to_ns,4395
smlc_1500,bench_write_line_cycles,5.17
smlc_1500,cell_area_um2,12988.9
smlc_1500,core_area_um2,28784.9
smlc_1500,die_area_um2,29537.9
smlc_1500,excepted_endpoints,15510
smlc_1500,exceptions,19
smlc_1500,hold_slack_ns,0.009957
smlc_1500,max_delays_ns,10.6667
smlc_1500,period_ns,0.6667
smlc_1500,power_mw,272.764
smlc_1500,setup_slack_ns,0.025929
smlc_1500,synth_cells,65694
smlc_1500,timed_endpoints,81841
smlc_1500,wire_length_um,674632
smlc_eco,bench_read_line_cycles,5
smlc_eco,bench_read_line_cycles_four_ids,5
smlc_eco,bench_read_line_cycles_four_ids_from_ns,3672
smlc_eco,bench_read_line_cycles_four_ids_to_ns,4412
smlc_eco,bench_read_line_cycles_from_ns,1924
smlc_eco,bench_read_line_cycles_one_id,5
smlc_eco,bench_read_line_cycles_one_id_from_ns,1326
smlc_eco,bench_read_line_cycles_one_id_to_ns,2066
smlc_eco,bench_read_line_cycles_to_ns,4884
smlc_eco,bench_write_line_cycles,5.17
smlc_eco,cell_area_um2,12959.6
smlc_eco,core_area_um2,28784.9
smlc_eco,die_area_um2,29537.9
smlc_eco,eco_cells,101
smlc_eco,excepted_endpoints,15530
smlc_eco,exceptions,19
smlc_eco,hold_slack_ns,0.006877
smlc_eco,max_delays_ns,10.7407
smlc_eco,period_ns,0.7407
smlc_eco,power_mw,245.191
smlc_eco,setup_slack_ns,0.035514
smlc_eco,synth_cells,65132
smlc_eco,timed_endpoints,81861
smlc_eco,wire_length_um,678773
