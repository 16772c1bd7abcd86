source flow/libraries.tcl
load_stage 7_shift 1
set_wire_rc -clock -layer M5

# the router writes these reports only where overflow or violations are left, so an old one must not stand in for them
set reports $build/reports
file delete -force $reports/route_congestion.rpt $reports/route_congestion_repair.rpt $reports/route_drc.rpt

set_routing_resources
global_route -congestion_report_file $reports/route_congestion.rpt {*}$global_route_options

estimate_parasitics -global_routing
# setup repair also resizes cells on paths that meet, which costs hold buffers, so it runs only on a miss
if {[sta::worst_slack -max] < $setup_repair_below} {
  repair_timing -setup -repair_tns 100 {*}$route_setup_repair_options
}
repair_timing -hold -hold_margin 5 {*}$hold_repair_options
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt {*}$global_route_options

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0

estimate_parasitics -global_routing
report_worst_slack -max > $reports/route_slack.txt
report_worst_slack -min >> $reports/route_slack.txt
report_tns >> $reports/route_slack.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/route_setup.txt

# overflowing gcell edges before and after the repair, and the router's violations
proc count_items {file} {
  if {![file exists $file]} { return 0 }
  set channel [open $file]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}
set summary [open $reports/route_summary.txt w]
puts $summary [format "overflow_edges %d overflow_edges_after_repair %d router_violations %d" \
  [count_items $reports/route_congestion.rpt] [count_items $reports/route_congestion_repair.rpt] [count_items $reports/route_drc.rpt]]
close $summary

save_stage 8_route
write_def $build/8_route.def
