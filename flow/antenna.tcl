source flow/libraries.tcl
load_stage 8_route 1

# the kit has no antenna rules, so the count is expected to be zero; a net that breaks a rule stops the flow
set violations [check_antennas -report_file $build/reports/antenna.txt]
set summary [open $build/reports/antenna_summary.txt w]
puts $summary "antenna_violations $violations"
close $summary
if {$violations > 0} {
  error "$violations nets break the antenna rules, see $build/reports/antenna.txt"
}
