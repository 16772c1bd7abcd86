set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set link_chains 7

proc port_net {name} {
  set term [$::block findBTerm $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $term connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# east along the lower half, west along the upper half
proc snake {flops} {
  set by_y [lsort -integer -index 2 [lmap inst $flops { list $inst {*}[centre $inst] }]]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
  lmap entry [concat $lower $upper] { lindex $entry 0 }
}

set link_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  set domain [odb::dbStringProperty_find $inst scan_domain]
  if {$domain eq "NULL"} continue
  switch [$domain getValue] {
    link_clk { lappend link_flops $inst }
    apb_clk { lappend apb_flops $inst }
    default { error "[$inst getName] has a scan flop on [$domain getValue]" }
  }
}

# chains 0 to 6 take the link_clk flops in bands of equal count from south to north, chain 7 the apb_clk flops;
# each chain runs east and back west, so it starts and ends by the scan pins on the west edge
set chains {}
set by_y [lsort -integer -index 2 [lmap inst $link_flops { list $inst {*}[centre $inst] }]]
set count [llength $by_y]
for {set chain 0} {$chain < $link_chains} {incr chain} {
  set first [expr {$chain * $count / $link_chains}]
  set last [expr {($chain + 1) * $count / $link_chains - 1}]
  lappend chains [snake [lmap entry [lrange $by_y $first $last] { lindex $entry 0 }]]
}
lappend chains [snake $apb_flops]

set test_mode [port_net test_mode]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [lindex $chains $chain]
  if {![llength $flops]} { error "scan chain $chain is empty" }
  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  foreach inst $flops {
    odb::dbIntProperty_create $inst scan_chain $chain
    odb::dbIntProperty_create $inst scan_position [incr position]
    set term [$inst findITerm SI]
    $term disconnect
    $term connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # scan_out is tied low in the RTL: drop the tie, and gate the chain's end with test_mode
  set out [port_net "scan_out\[$chain\]"]
  foreach term [$out getITerms] {
    if {[$term isOutputSignal]} {
      set tie [$term getInst]
      odb::dbInst_destroy $tie
    }
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $test_mode
  [$gate findITerm B] connect $previous
  [$gate findITerm Y] connect $out
  set box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  $gate setLocation [expr {round(2 * $dbu)}] [$box yMin]
  $gate setPlacementStatus PLACED
  lappend lengths [llength $flops]
}

# clock gates open on scan_en
set scan_en [port_net scan_en]
set gates 0
foreach inst [$block getInsts] {
  set term [$inst findITerm SE]
  if {$term eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} continue
  if {[$term getNet] ne $scan_en} {
    $term disconnect
    $term connect $scan_en
  }
  incr gates
}
global_connect

set report [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [lindex $chains $chain]
  puts $report "chain $chain [expr {$chain < $link_chains ? "link_clk" : "apb_clk"}] [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
}
puts $report "clock_gates_on_scan_en $gates"
close $report
puts "stitch: chains of [join $lengths { }] flops, $gates clock gates on scan_en"
