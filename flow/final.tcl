source flow/libraries.tcl
# the filled database, or the one after a speed grade's threshold swap
load_stage $::env(FINAL_INPUT) 1

# hand-off views, written before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $build/final.v

# timing on extracted wires, one parasitics file read for each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}

set reports $build/reports
report_worst_slack -max > $reports/final_slack.txt
report_worst_slack -min >> $reports/final_slack.txt
report_tns >> $reports/final_slack.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt

# cells without fill and taps, and the share of the core they take with taps and macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match FILLER* [$master getName]]} {
    continue
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $reports/final_summary.txt w]
puts $summary [format "cells %d slvt_pct %.1f cell_area_um2 %.1f utilisation_pct %.1f worst_slack_ps %.1f tns_ps %.1f worst_hold_ps %.1f" \
  $cells [expr {100.0 * $slvt / $cells}] $cell_area [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
close $summary
