source flow/settings.tcl
# a speed grade's own values replace the base revision's
if {[info exists ::env(LEVEL_SETTINGS)]} {
  source $::env(LEVEL_SETTINGS)
}
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

# setup at the slow corner, hold at both; the register files have a typical view only
define_corners slow fast
foreach file $::env(SLOW_LIBS) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_LIBS) {
  read_liberty -corner fast $file
}
foreach file $::env(MACRO_LIBS) {
  read_liberty -corner slow $file
  read_liberty -corner fast $file
}

# a saved stage with its constraints and wire values; after the tree the port delays count from its mean arrival
proc load_stage {name {clock_tree_built 0} {sdc ""}} {
  set ::clock_tree_built $clock_tree_built
  read_db $::build/$name.odb
  read_sdc [expr {$sdc eq "" ? $::env(SDC_FILE) : $sdc}]
  source $::platform/setRC.tcl
  # the platform gives M8 and M9 no resistance
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $::env(DONT_USE)
}

# signals on M2 to M7 with M1 for pin access, trunks of the tree on M4 and above; M8 and M9 stay with the grid
proc set_routing_resources {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  dict for {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# cells added by the stage join the supply nets first
proc save_stage {name} {
  global_connect
  write_db $::build/$name.odb
}
