source flow/libraries.tcl
source flow/eco_wires.tcl
load_stage 7_eco 1 $::env(SHIFT_SDC_FILE)
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set reports $build/reports

# scan shift: hold into the new flops and their neighbours on the chain
# the base's 15 ps margin covers the placement estimate before routing; on routes only a miss is repaired, to the
# 5 ps margin that the base's routing stage keeps, since padding ends that already meet would move base cells
set cells [cell_states]
set pins [net_pins]
set_routing_resources
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -min > $reports/eco_shift_slack.txt
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin 5
}
place_new_cells $cells
clear_changed_wires $pins
global_route -end_incremental -congestion_report_file $reports/eco_shift_congestion.rpt
detailed_route -output_drc $reports/eco_shift_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 0

estimate_parasitics -global_routing
report_worst_slack -min >> $reports/eco_shift_slack.txt
report_checks -path_delay min -group_path_count 10 > $reports/eco_shift_hold.txt

# the router writes its report only where violations are left
set violations 0
if {[file exists $reports/eco_shift_drc.rpt]} {
  set channel [open $reports/eco_shift_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
set summary [open $reports/route_summary.txt w]
puts $summary "router_violations $violations"
close $summary

save_stage 8_route
write_def $build/8_route.def
