source flow/libraries.tcl
load_stage 6_repair

# the platform's clock wire values are those of a thin layer; the tree runs on M5 and above
set_wire_rc -clock -layer M5
set_routing_resources

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]

# chains follow the tree's leaves
source flow/scan_order.tcl

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement

# hold; the timer here checks the SI pins under scan_en = 0 as well, so this also covers the shift paths
estimate_parasitics -placement
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement

set reports $build/reports
report_clock_skew > $reports/cts_skew.txt
report_clock_latency > $reports/cts_latency.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/cts_hold.txt
report_worst_slack -max > $reports/cts_slack.txt
report_worst_slack -min >> $reports/cts_slack.txt
report_tns >> $reports/cts_slack.txt

save_stage 7_cts
write_def $build/7_cts.def
