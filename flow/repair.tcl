source flow/libraries.tcl
load_stage 5_place
estimate_parasitics -placement

# scan_en is freed while the nets are repaired, so that its fanout of every scan flop gets a buffer tree
unset_case_analysis [get_ports scan_en]

# port buffers; buffer_ports passes over the inputs under case analysis, and scan_out is driven by its test_mode gate;
# these are constant in functional mode, so the timing repair would take them out again unless they are kept
buffer_ports
set block [ord::get_db_block]
foreach port {test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]} {
  set loads [lmap term [[[$block findBTerm $port] getNet] getITerms] {
    get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }]
  set name [string map {[ _ ] {}} $port]
  set_dont_touch [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
    -buffer_name ${name}_input -net_name ${name}_buffered]
}
foreach chain {0 1 2 3 4 5 6 7} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set_dont_touch [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] \
    -buffer_name scan_out${chain}_output -net_name scan_out${chain}_gated]
}

source flow/channel_feeds.tcl

repair_design
detailed_placement
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 {*}$setup_repair_options
detailed_placement
check_placement
estimate_parasitics -placement

# reports
set reports $build/reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/repair_checks.txt
report_checks -path_delay max -group_path_count 200 -format end > $reports/repair_ends.txt
report_wns > $reports/repair_wns.txt
report_tns >> $reports/repair_wns.txt
report_design_area > $reports/repair_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repair_electrical.txt

# cell counts and the SLVT share, which is held to 28% of the cells
set cells 0
set slvt 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set summary [open $reports/repair_summary.txt w]
puts $summary [format "cells %d slvt_pct %.1f cell_area_um2 %.1f worst_slack_ps %.1f tns_ps %.1f" $cells \
  [expr {100.0 * $slvt / $cells}] [expr {$area / $dbu / $dbu}] [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $summary

save_stage 6_repair
write_def $build/6_repair.def
