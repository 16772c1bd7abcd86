name,figure,value
smlc,bench_read_line_cycles,5
smlc,bench_read_line_cycles_four_ids,5
smlc,bench_read_line_cycles_four_ids_from_ns,3647
smlc,bench_read_line_cycles_four_ids_to_ns,4387
smlc,bench_read_line_cycles_from_ns,1903
smlc,bench_read_line_cycles_one_id,5
smlc,bench_read_line_cycles_one_id_from_ns,1301
smlc,bench_read_line_cycles_one_id_to_ns,2041
smlc,bench_read_line_cycles_to_ns,4863
smlc,bench_write_line_cycles,5.17
smlc,cell_area_um2,12799.2
smlc,core_area_um2,28784.9
smlc,die_area_um2,29537.9
smlc,excepted_endpoints,15470
smlc,exceptions,19
smlc,hold_slack_ns,0.006929
smlc,max_delays_ns,10.7407
smlc,period_ns,0.7407
smlc,power_mw,244.61
smlc,setup_slack_ns,0.057075
smlc,synth_cells,64277
smlc,timed_endpoints,81801
smlc,wire_length_um,662930
smlc_1500,bench_read_line_cycles,5
smlc_1500,bench_read_line_cycles_four_ids,5
smlc_1500,bench_read_line_cycles_four_ids_from_ns,3285
smlc_1500,bench_read_line_cycles_four_ids_to_ns,3951
smlc_1500,bench_read_line_cycles_from_ns,1719
smlc_1500,bench_read_line_cycles_one_id,5
smlc_1500,bench_read_line_cycles_one_id_from_ns,1174
smlc_1500,bench_read_line_cycles_one_id_to_ns,1840
smlc_1500,bench_read_line_cycles_to_ns,4383
smlc_1500,bench_write_line_cycles,5.24
smlc_1500,cell_area_um2,12847.9
smlc_1500,core_area_um2,28784.9
smlc_1500,die_area_um2,29537.9
smlc_1500,excepted_endpoints,15470
smlc_1500,exceptions,19
smlc_1500,hold_slack_ns,0.004874
smlc_1500,max_delays_ns,10.6667
smlc_1500,period_ns,0.6667
smlc_1500,power_mw,271.466
smlc_1500,setup_slack_ns,0.003233
smlc_1500,synth_cells,64399
smlc_1500,timed_endpoints,81801
smlc_1500,wire_length_um,652101
smlc_eco,bench_read_line_cycles,5
smlc_eco,bench_read_line_cycles_four_ids,5
smlc_eco,bench_read_line_cycles_four_ids_from_ns,3647
smlc_eco,bench_read_line_cycles_four_ids_to_ns,4387
smlc_eco,bench_read_line_cycles_from_ns,1903
smlc_eco,bench_read_line_cycles_one_id,5
smlc_eco,bench_read_line_cycles_one_id_from_ns,1301
smlc_eco,bench_read_line_cycles_one_id_to_ns,2041
smlc_eco,bench_read_line_cycles_to_ns,4863
smlc_eco,bench_write_line_cycles,5.17
smlc_eco,cell_area_um2,12807.4
smlc_eco,core_area_um2,28784.9
smlc_eco,die_area_um2,29537.9
smlc_eco,eco_cells,83
smlc_eco,excepted_endpoints,15490
smlc_eco,exceptions,19
smlc_eco,hold_slack_ns,0.008422
smlc_eco,max_delays_ns,10.7407
smlc_eco,period_ns,0.7407
smlc_eco,power_mw,244.64
smlc_eco,setup_slack_ns,0.05619
smlc_eco,synth_cells,64319
smlc_eco,timed_endpoints,81821
smlc_eco,wire_length_um,663829
