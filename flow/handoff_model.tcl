set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)

# the timing model alone, as a top would read it
define_corners $corner
read_liberty -corner $corner $::env(HANDOFF_LIBERTY)
read_verilog $work/wrapper.v
link_design $::env(DESIGN)_wrapper

# the flat block's clock period, from its own arcs file
set flat [open $work/flat_$corner.txt]
lassign [gets $flat] kind clock period
close $flat
if {$kind ne "period"} {
  error "$work/flat_$corner.txt does not start with the clock period"
}
create_clock -name $clock -period $period [get_ports $clock]
# the model's clock tree latency counts only for a propagated clock, as at a top after its own tree
set_propagated_clock [get_clocks $clock]

# the block's derates on every cell, as a top applies its own to the model too; the model's setup and hold arcs hold
# them already, but its clock-to-output arcs and clock tree delays come without them
set constraints [open $work/func_model.sdc]
set derates 0
foreach line [split [read $constraints] \n] {
  if {[regexp {^\s*set_timing_derate\s[^\[]*$} $line]} {
    eval $line
    incr derates
  }
}
close $constraints
puts "model check: $derates derates of the whole block applied"

source flow/handoff_arcs.tcl
write_arcs $work/model_$corner.txt
