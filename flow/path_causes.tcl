foreach file [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $file
}
set build $::env(BUILD_DIR)
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# every endpoint within the window, worst path each; times in ps
set window [expr {[info exists ::env(PATH_WINDOW_PS)] ? $::env(PATH_WINDOW_PS) : 0}]
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $window]

# causes, first match wins
proc cause {start end pins start_clock end_clock on_port} {
  if {$start_clock ne $end_clock} { return crossing }
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    if {[string match fakeregfile_* [get_property [get_cells -of_objects $pin] ref_name]]} { return register_file }
  }
  if {[string match u_sched.* $start] || [string match u_sched.* $end]} { return pick }
  if {[string match u_ot.* $start] || [string match u_ot.* $end]} { return ot_match }
  if {[string match -nocase *crc* $start] || [string match -nocase *crc* $end]} { return crc }
  if {$on_port} { return port }
  return "other:[lindex [split $end .] 0]"
}

set out [open $::env(PATH_REPORT) w]
puts $out "# slack_ps depth cell_ps wire_ps cause startpoint endpoint"
set counts [dict create]
foreach path_end $ends {
  set points [get_property $path_end points]
  set pins [lmap point $points { get_property $point pin }]
  set cell_delay 0.0
  set wire_delay 0.0
  set depth 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    set delay [expr {[get_property [lindex $points $i] arrival] - [get_property [lindex $points [expr {$i - 1}]] arrival]}]
    set from [lindex $pins [expr {$i - 1}]]
    set to [lindex $pins $i]
    # a step within one instance is a cell arc, any other a wire
    if {![get_property $from is_port] && ![get_property $to is_port]
        && [get_cells -of_objects $from] eq [get_cells -of_objects $to]} {
      set cell_delay [expr {$cell_delay + $delay}]
      incr depth
    } else {
      set wire_delay [expr {$wire_delay + $delay}]
    }
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  regsub {/[^/]+$} $start {} start_name
  regsub {/[^/]+$} $end {} end_name
  set start_clock [get_property [get_property $path_end startpoint_clock] name]
  set end_clock [get_property [get_property $path_end endpoint_clock] name]
  set on_port [expr {[get_property [lindex $pins 0] is_port] || [get_property [lindex $pins end] is_port]}]
  set kind [cause $start_name $end_name $pins $start_clock $end_clock $on_port]
  dict incr counts $kind
  puts $out [format "%.1f %d %.1f %.1f %s %s %s" [get_property $path_end slack] $depth $cell_delay $wire_delay $kind $start $end]
}
puts $out "# endpoints by cause"
dict for {kind count} $counts {
  puts $out "# $kind $count"
}

# the pick: its worst paths into and out of the scheduler's registers, wherever they lie
foreach {direction option pins} {into -to */D from -from */CLK} {
  set found [find_timing_paths -path_delay max $option [get_pins u_sched.$pins] -group_path_count 1 -sort_by_slack]
  if {![llength $found]} {
    error "no path $direction the scheduler's registers"
  }
  set worst [lindex $found 0]
  puts $out [format "# pick_%s_slack_ps %.1f %s %s" $direction [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
close $out
