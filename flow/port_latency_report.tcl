source flow/libraries.tcl
load_stage 9_fill 1

# the filled layout extracted as the swap stage extracts it, so that its figures serve as a speed grade's targets
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/port_latency.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/reports/port_latency.spef
}

source flow/port_latency.tcl
set report [open $build/reports/port_latency.txt w]
foreach {group pins} [port_groups] {
  lassign [mean_arrivals $pins] late early
  puts $report [format "%s registers %d late_ps %.1f early_ps %.1f" $group [llength $pins] $late $early]
}
close $report
