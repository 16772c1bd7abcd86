source flow/libraries.tcl
load_stage 7_cts 1
set_wire_rc -clock -layer M5

# signals on M2 to M7 with M1 for pin access, the tree on M4 and above; M8 and M9 stay with the grid
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/reports/route_congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_repair.rpt

detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 0

set reports $build/reports
estimate_parasitics -global_routing
report_worst_slack -max > $reports/route_slack.txt
report_worst_slack -min >> $reports/route_slack.txt
report_tns >> $reports/route_slack.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/route_setup.txt

save_stage 8_route
write_def $build/8_route.def
