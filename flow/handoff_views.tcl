set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set source $::env(HANDOFF_SOURCE)
set work $::env(HANDOFF_WORK)

# one corner in the session; with both loaded the fast model takes the slow clock-to-output
define_corners $corner
set libraries [dict get [dict create slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS)] $corner]
foreach file [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty -corner $corner $file
}
read_db $source/final.odb
read_spef -corner $corner $source/final.spef
set ::clock_tree_built 1
read_sdc $work/${mode}_model.sdc

report_parasitic_annotation
write_timing_model -corner $corner -library_name $::env(HANDOFF_LIBRARY) $work/${mode}_${corner}_raw.lib

# library cells on the worst late and early path to every output, whose own derates the scaled arcs must share
set ends [find_timing_paths -to [all_outputs] -path_delay min_max -endpoint_path_count 1 -group_path_count 100000]
set cells {}
foreach end $ends {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      dict set cells [get_property [get_property $pin instance] ref_name] 1
    }
  }
}
if {![llength $ends] || ![dict size $cells]} {
  error "no paths to the outputs in $mode mode"
}
set out [open $work/${mode}_${corner}_output_cells.txt w]
puts $out [join [lsort [dict keys $cells]] \n]
close $out
puts "[llength $ends] output paths through [dict size $cells] library cells"

# the flat block's arcs for the model check
source flow/handoff_arcs.tcl
dict for {port clock} $compared_inputs {
  unset_input_delay -clock $clock [get_ports $port]
}
dict for {port clock} $compared_outputs {
  unset_output_delay -clock $clock [get_ports $port]
}
write_arcs $work/flat_${mode}_${corner}.txt
