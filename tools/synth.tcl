set top $::env(DESIGN)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

set_thread_count $::env(THREADS)

# libraries: LVT first, SLVT second, register files last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SLOW_LIBS) {*}$::env(MACRO_LIBS)
read_lef {*}$::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(KIT_MACRO_LEFS)
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers as written, for the rtl and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the outstanding table is built from flops on purpose
set_memory_limit 1048576

read_rtl -top $top -parameter OT_ENTRIES=$::env(OT_ENTRIES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize
write_netlist $build/synth.v

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_checks -path_count 20 -group_path_count 5 > $reports/synth_checks.txt
report_wns > $reports/synth_wns.txt
report_tns >> $reports/synth_wns.txt

# summary: all cells, logic cells (no buffers or ties), flops, share of SLVT among standard cells
set counts [dict create all 0 logic 0 flops 0 slvt 0 standard 0 macros 0]
set usage [open $reports/synth_cells.txt]
foreach line [split [read $usage] \n] {
  if {[llength $line] != 3 || ![string is integer [lindex $line 0]]} continue
  lassign $line count area cell
  if {$cell eq "cells" || ![string is double -strict $area]} continue
  if {[string match fakeregfile_* $cell]} {
    dict incr counts macros $count
    dict incr counts all $count
    continue
  }
  dict incr counts all $count
  dict incr counts standard $count
  if {![regexp {^(BUF|HB|TIE)} $cell]} { dict incr counts logic $count }
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $cell]} { dict incr counts flops $count }
  if {[string match *_SL $cell]} { dict incr counts slvt $count }
}
close $usage
set area_report [open $reports/synth_area.txt]
set area [lindex [read $area_report] end]
close $area_report
set summary [open $reports/synth_summary.txt w]
puts $summary [format "synth_cells %d logic_cells %d flops %d macros %d slvt_pct %.1f area %.1f wns_ps %.1f" \
  [dict get $counts all] [dict get $counts logic] [dict get $counts flops] [dict get $counts macros] \
  [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts standard])}] \
  $area [worst_slack -max]]
close $summary
