source flow/libraries.tcl
load_stage 7_cts 1 $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement

# scan shift: the scan inputs are timed in this mode alone, so their hold into the first flop of each chain is repaired here
# the placement estimate read scan_in hold 10 ps better than the extracted layout did, hence 15 ps
repair_timing -hold -hold_margin 15 {*}$hold_repair_options

# scan inputs: each chain's first flop sits behind a clock gate, later than the mean arrival that the port is timed from,
# and the extracted layout read that hold up to 15 ps worse than this estimate, so two more buffers go before each
set block [ord::get_db_block]
foreach port [lsort [get_ports scan_in*]] {
  set name [get_full_name $port]
  set input_buffer [[lindex [[[$block findBTerm $name] getNet] getITerms] 0] getInst]
  foreach pin [$input_buffer getITerms] {
    if {![$pin isOutputSignal]} continue
    foreach load [[$pin getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set load_pin [get_pins [$load getName]]
      foreach step {1 2} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $load_pin \
          -buffer_name [string map {[ _ ] {}} $name]_delay$step -net_name [string map {[ _ ] {}} $name]_delay$step
      }
    }
  }
}
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -min > $build/reports/shift_slack.txt
report_checks -path_delay min -group_path_count 10 > $build/reports/shift_hold.txt

save_stage 7_shift
