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
read_sdc $work/func_model.sdc

report_parasitic_annotation
write_timing_model -corner $corner -library_name $::env(DESIGN)_$corner $::env(HANDOFF_LIBERTY)

# the flat block's arcs for the model check
source flow/handoff_arcs.tcl
unset_input_delay -clock link_clk [get_ports $compared_inputs]
unset_output_delay -clock link_clk [get_ports $compared_outputs]
write_arcs $work/flat_$corner.txt
