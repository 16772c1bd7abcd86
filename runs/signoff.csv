name,figure,value
smlc,bench_read_line_cycles,5
smlc,bench_read_line_cycles_four_ids,5
smlc,bench_read_line_cycles_four_ids_from_ns,4387
smlc,bench_read_line_cycles_four_ids_to_ns,6607
smlc,bench_read_line_cycles_from_ns,1903
smlc,bench_read_line_cycles_one_id,5
smlc,bench_read_line_cycles_one_id_from_ns,1301
smlc,bench_read_line_cycles_one_id_to_ns,2781
smlc,bench_read_line_cycles_to_ns,9673
smlc,bench_write_line_cycles,5.21
smlc,cell_area_um2,12818.3
smlc,core_area_um2,28784.9
smlc,die_area_um2,29537.9
smlc,excepted_endpoints,15470
smlc,exceptions,19
smlc,hold_slack_ns,0.000703
smlc,max_delays_ns,10.7407
smlc,period_ns,0.7407
smlc,power_mw,244.996
smlc,setup_slack_ns,0.021071
smlc,synth_cells,64277
smlc,timed_endpoints,81801
smlc,wire_length_um,666855
