set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)

# the timing model alone, as a top would read it
define_corners $corner
read_liberty -corner $corner $::env(HANDOFF_LIBERTY)
read_verilog $work/wrapper.v
link_design $::env(DESIGN)_wrapper

# the flat block's clocks, from its own arcs file
set flat [open $work/flat_${mode}_${corner}.txt]
foreach line [split [read $flat] \n] {
  if {[lindex $line 0] eq "period"} {
    lassign $line kind clock period
    create_clock -name $clock -period $period [get_ports $clock]
  }
}
close $flat
if {![llength [all_clocks]]} {
  error "$work/flat_${mode}_${corner}.txt names no clock period"
}
# the model's clock tree latency counts only for a propagated clock, as at a top after its own tree
set_propagated_clock [all_clocks]

# no derate here, because the model's arcs carry the block's own
source flow/handoff_arcs.tcl
write_arcs $work/model_${mode}_${corner}.txt
