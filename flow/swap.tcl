source flow/libraries.tcl
load_stage 9_fill 1

# a threshold swap keeps the cell's footprint and pins, so the routed wires stand; only the timing is extracted again
set spef $build/9_swap.spef
proc extract {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef
  }
}
extract

set block [ord::get_db_block]
set db [ord::get_db]
proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} { return "" }
  set master [$::db findMaster $faster]
  if {$master eq "NULL"} { return "" }
  return $master
}
set swapped [dict create]
# cells kept on purpose (port and channel buffers) are left as they are
proc swap {inst} {
  if {[$inst isDoNotTouch]} { return 0 }
  set master [faster_master $inst]
  if {$master eq ""} { return 0 }
  dict set ::swapped [$inst getName] [[$inst getMaster] getName]
  $inst swapMaster $master
  return 1
}

# port registers
# their mean link_clk arrival, late at the slow corner and early at the fast one, is held to the released base's, so the
# ports keep their budgets at the top; where the grade is late, whole levels of the tree move to SLVT from the top down,
# which moves every register alike and leaves the skew, and so every path's slack, as it was; the root stays the base's
# cell, because it alone sets how the tree's delay follows the clock's input slew, which the timing models carry
source flow/port_latency.tcl
set reports $build/reports
set summary [open $reports/swap_summary.txt w]
set groups [port_groups]
report_latency $summary routed $groups $port_latency_targets
set error [latency_error $groups $port_latency_targets]
set levels_swapped 0
set buffers_swapped 0

# a set of tree buffers to SLVT, kept only if the largest miss shrinks; gives the number kept
proc try_faster {insts} {
  set changed {}
  foreach inst $insts {
    set previous [$inst getMaster]
    if {[swap $inst]} {
      lappend changed $inst $previous
    }
  }
  set now [latency_error $::groups $::port_latency_targets]
  if {$now >= $::error} {
    foreach {inst previous} $changed {
      $inst swapMaster $previous
      dict unset ::swapped [$inst getName]
    }
    return 0
  }
  set ::error $now
  return [expr {[llength $changed] / 2}]
}

# a group whose registers the tree clocks late against the other's first takes SLVT on its own leaf buffers, those
# that clock none of the other group's registers; that shifts it alone, and the skew moves only between its registers
# and their neighbours on the same leaves
set group_leaves_swapped {}
foreach {group pins} $groups {
  if {$error <= $port_latency_tolerance} break
  set kept [try_faster [group_leaves $groups $group]]
  if {$kept == 0} continue
  lappend group_leaves_swapped $group $kept
  incr buffers_swapped $kept
}

foreach level [lrange [tree_levels] 1 end] {
  if {$error <= $port_latency_tolerance} break
  set kept [try_faster $level]
  if {$kept == 0} continue
  incr levels_swapped
  incr buffers_swapped $kept
}
report_latency $summary swapped $groups $port_latency_targets
puts $summary "latency group_leaves_swapped {$group_leaves_swapped} tree_levels_swapped $levels_swapped clock_buffers_swapped $buffers_swapped"

# the port delays count from the mean clock arrival, which the swaps above have moved
read_sdc $::env(SDC_FILE)

# setup
# every cell on a path within swap_setup_margin ps of failing that has an SLVT twin takes it, endpoint by endpoint, until
# none is left within the margin or nothing is left to swap; the margin covers what sign-off's extraction reads worse
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $swap_setup_margin]
  if {![llength $ends]} break
  set count 0
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[dict exists $swapped [$inst getName]]} continue
      incr count [swap $inst]
    }
  }
  puts $summary [format "setup round %d failing_endpoints %d cells_swapped %d" $round [llength $ends] $count]
  if {$count == 0} break
}

extract
puts $summary [format "swapped %d worst_slack_ps %.1f tns_ps %.1f worst_hold_ps %.1f" [dict size $swapped] \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
close $summary
set log [open $reports/swap_cells.txt w]
dict for {name master} $swapped {
  puts $log "$name $master [[[$block findInst $name] getMaster] getName]"
}
close $log

save_stage 9_swap
