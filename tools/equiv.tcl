# the flow's synthesis, run again with its inner stages kept as hints for the equivalence check
set stages [lindex $argv 0]
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages {*}$args -stages $::stages
}
source tools/synth.tcl
