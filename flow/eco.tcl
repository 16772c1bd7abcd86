source flow/libraries.tcl
source flow/eco_wires.tcl

# the base revision's hand-off database
set eco_build $build
set build $::env(ECO_BASE_DIR)
load_stage final 1
set build $eco_build
set_wire_rc -clock -layer M5
remove_fillers

# the router writes its reports only where violations are left, so an old one must not stand in for them
set reports $build/reports
file delete -force $reports/eco_route_drc.rpt $reports/eco_shift_drc.rpt

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $build/eco_patch.tcl

set base_cells [cell_states]
set base_pins [net_pins]
set_routing_resources
global_route -start_incremental

# nets of the patch
set new_nets [dict create]
set ties 0
proc patch_net {reference} {
  lassign $reference kind name
  switch $kind {
    net - drive {
      set net [$::block findNet $name]
      if {$net eq "NULL"} { error "the base layout has no net $name" }
      return $net
    }
    new {
      if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create $::block $name]
      }
      return [dict get $::new_nets $name]
    }
    tie {
      set master [expr {$name eq "1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set tie [odb::dbInst_create $::block [$::db findMaster $master] "${::eco_prefix}_tie_[incr ::ties]"]
      set net [odb::dbNet_create $::block "${::eco_prefix}_tie_net_$::ties"]
      [$tie findITerm [expr {$name eq "1" ? "H" : "L"}]] connect $net
      return $net
    }
  }
  error "unknown net reference $reference"
}

proc connect_pin {inst pin reference} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} { error "[$inst getName] has no pin $pin" }
  if {[lindex $reference 0] eq "drive"} {
    foreach old [[patch_net $reference] getITerms] {
      if {[$old isOutputSignal]} { $old disconnect }
    }
  }
  $term disconnect
  $term connect [patch_net $reference]
}

# gates, and registers as the scan flops that the scan swap would have made of them
foreach cell $eco_cells {
  lassign $cell name master
  odb::dbInst_create $block [$db findMaster $master] $name
}
set registers {}
foreach register $eco_registers {
  lassign $register name master output input neighbours
  regexp {^DFFHQNx(\d)_(.*)$} $master -> drive library
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$library] $name]
  connect_pin $inst QN [list new $output]
  connect_pin $inst D $input
  lappend registers [list $inst $neighbours]
}
foreach connection $eco_connections {
  lassign $connection name pin reference
  connect_pin [$block findInst $name] $pin $reference
}

# loads moved to another net, and single pins rewired
foreach edit $eco_edits {
  switch [lindex $edit 0] {
    merge {
      set old [$block findNet [lindex $edit 1]]
      set target [patch_net [lindex $edit 2]]
      set kept [lrange $edit 3 end]
      foreach term [$old getITerms] {
        if {[$term isOutputSignal] || [[$term getInst] getName] in $kept} continue
        $term disconnect
        $term connect $target
      }
    }
    rewire {
      connect_pin [$block findInst [lindex $edit 1]] [lindex $edit 2] [lindex $edit 3]
    }
  }
}

# gates of the base that the patch leaves without loads, and the nets left empty
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "the base layout has no cell $name to remove" }
  odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# first places: the mean of the placed cells that each new cell shares a net with
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set unplaced {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} { lappend unplaced $inst }
}
for {set round 0} {$round < 8 && [llength $unplaced]} {incr round} {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] in {NONE UNPLACED}} continue
        lassign [centre $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs] && $round < 7} {
      lappend waiting $inst
      continue
    }
    set core [$block getCoreArea]
    set x [expr {[llength $xs] ? round([tcl::mathop::+ {*}$xs] / [llength $xs]) : ([$core xMin] + [$core xMax]) / 2}]
    set y [expr {[llength $ys] ? round([tcl::mathop::+ {*}$ys] / [llength $ys]) : ([$core yMin] + [$core yMax]) / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}

# new registers join the clock leaf of their nearest neighbour on the same clock in the new netlist,
# and the scan chain right behind the nearest scan flop of that leaf
proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
proc chain_members {chain} {
  set members {}
  foreach inst [$::block getInsts] {
    set property [odb::dbIntProperty_find $inst scan_chain]
    if {$property ne "NULL" && [$property getValue] == $chain} {
      lappend members [list [[odb::dbIntProperty_find $inst scan_position] getValue] $inst]
    }
  }
  lmap entry [lsort -integer -index 0 $members] { lindex $entry 1 }
}
set scan_inserts {}
foreach entry $registers {
  lassign $entry inst neighbours
  set nearest ""
  foreach name $neighbours {
    set other [$block findInst $name]
    if {$other eq "NULL"} continue
    if {$nearest eq "" || [distance $inst $other] < [distance $inst $nearest]} { set nearest $other }
  }
  if {$nearest eq ""} { error "no register of the base shares the clock of [$inst getName]" }
  set clock [[$nearest findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock

  set previous ""
  foreach term [$clock getITerms] {
    set other [$term getInst]
    if {$other eq $inst || [odb::dbIntProperty_find $other scan_chain] eq "NULL"} continue
    if {$previous eq "" || [distance $inst $other] < [distance $inst $previous]} { set previous $other }
  }
  if {$previous eq ""} { error "no scan flop on the clock leaf [$clock getName] of [$inst getName]" }
  set chain [[odb::dbIntProperty_find $previous scan_chain] getValue]
  set position [[odb::dbIntProperty_find $previous scan_position] getValue]
  set members [chain_members $chain]
  if {$position < [llength $members]} {
    set next_pin [[lindex $members $position] findITerm SI]
  } else {
    set next_pin [[$block findInst scan_out_gate_$chain] findITerm B]
  }
  set shift_net [$next_pin getNet]
  $next_pin disconnect
  $next_pin connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $shift_net
  [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
  foreach member [lrange $members $position end] {
    set property [odb::dbIntProperty_find $member scan_position]
    $property setValue [expr {[$property getValue] + 1}]
  }
  odb::dbIntProperty_create $inst scan_chain $chain
  odb::dbIntProperty_create $inst scan_position [expr {$position + 1}]
  odb::dbStringProperty_create $inst scan_domain [[odb::dbStringProperty_find $previous scan_domain] getValue]
  lappend scan_inserts "[$inst getName] chain $chain after [$previous getName] clock [$clock getName]"
}
global_connect

place_new_cells $base_cells
set cleared [clear_changed_wires $base_pins]
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
puts "eco: [llength $eco_cells] gates and [llength $registers] registers added,\
  [llength $eco_removed] cells removed, $cleared nets to route again"

# timing repair on the global routes, as the base flow repairs after routing; setup only where it misses
estimate_parasitics -global_routing
report_worst_slack -max > $reports/eco_patch_slack.txt
report_worst_slack -min >> $reports/eco_patch_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/eco_patch_setup.txt
set patched_pins [net_pins]
global_route -start_incremental
# the base met timing, so the repair may size, buffer and place only the revision's own cells; the base's stay as
# they are, except where setup still misses after that
set held [hold_cells $base_cells]
repair_design
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -repair_tns 100
}
release_cells $held
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -repair_tns 100
}
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin 5
}
place_new_cells $base_cells
clear_changed_wires $patched_pins
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion_repair.rpt

detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0

set report [open $reports/eco_scan.txt w]
puts $report [join $scan_inserts \n]
close $report
save_stage 7_eco
