source flow/libraries.tcl
load_stage 6_repair

# the platform's clock wire values are those of a thin layer; the tree runs on M5 and above
set_wire_rc -clock -layer M5
set_routing_resources

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]

# a speed grade gives the top levels of the link_clk tree below the root its largest buffer, to keep the base's
# insertion delay; the root stays the base's, since it alone sets how the tree's delay follows the clock's input slew
if {$clock_trunk_levels > 0} {
  source flow/port_latency.tcl
  foreach level [lrange [tree_levels] 1 $clock_trunk_levels] {
    foreach inst $level {
      $inst swapMaster [[ord::get_db] findMaster $clock_trunk_buffer]
    }
  }
}

# chains follow the tree's leaves
source flow/scan_order.tcl

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 {*}$setup_repair_options
detailed_placement

# hold; the timer here checks the SI pins under scan_en = 0 as well, so this also covers the shift paths
estimate_parasitics -placement
repair_timing -hold -hold_margin 5 {*}$hold_repair_options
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
