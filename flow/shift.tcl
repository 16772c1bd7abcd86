source flow/libraries.tcl
load_stage 7_cts 1 $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement

# scan shift: the scan inputs are timed in this mode alone, so their hold into the first flop of each chain is repaired here
# the placement estimate read scan_in hold 10 ps better than the extracted layout did, hence 15 ps
repair_timing -hold -hold_margin 15
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -min > $build/reports/shift_slack.txt
report_checks -path_delay min -group_path_count 10 > $build/reports/shift_hold.txt

save_stage 7_shift
