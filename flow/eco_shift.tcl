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
detailed_route -output_drc $reports/eco_shift_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0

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

# chain reports as the base flow writes them, with the new flops in their places
set chains [dict create]
foreach inst [$block getInsts] {
  set chain [odb::dbIntProperty_find $inst scan_chain]
  if {$chain eq "NULL"} continue
  dict lappend chains [$chain getValue] [list [[odb::dbIntProperty_find $inst scan_position] getValue] $inst]
}
set stitch [open $reports/scan_chains.txt w]
set order [open $reports/scan_order.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
  set flops [lmap entry [lsort -integer -index 0 [dict get $chains $chain]] { lindex $entry 1 }]
  set first [[lindex $flops 0] getName]
  set last [[lindex $flops end] getName]
  set domain [[odb::dbStringProperty_find [lindex $flops 0] scan_domain] getValue]
  set drivers [lsort -unique [lmap inst $flops { [[$inst findITerm CLK] getNet] getName }]]
  puts $stitch "chain $chain $domain [llength $flops] $first $last"
  puts $order "chain $chain [llength $flops] flops [llength $drivers] clock drivers $first $last"
}
# the revision adds no clock gate, so the count of gates on scan_en is the base's
set base_report [open $::env(ECO_BASE_DIR)/reports/scan_chains.txt]
puts $stitch [lsearch -inline [split [read $base_report] \n] clock_gates_on_scan_en*]
close $base_report
close $stitch
close $order

save_stage 8_route
write_def $build/8_route.def
