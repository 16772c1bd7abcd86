set block [ord::get_db_block]

proc clock_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [[$term getInst] getName] }
  }
  return [$net getName]
}

proc has_loads {net} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { return 1 }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT"} { return 1 }
  }
  return 0
}

# a net left without loads goes, and so does a buffer that only fed it
proc remove_if_unloaded {net} {
  while {$net ne "NULL" && ![has_loads $net]} {
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    odb::dbNet_destroy $net
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} return
    set net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
  }
}

# chains as stitched after placement
set chains [dict create]
foreach inst [$block getInsts] {
  set chain [odb::dbIntProperty_find $inst scan_chain]
  if {$chain eq "NULL"} continue
  set position [[odb::dbIntProperty_find $inst scan_position] getValue]
  dict lappend chains [$chain getValue] [list $position $inst]
}
if {[dict size $chains] != 8} {
  error "found [dict size $chains] scan chains, not 8"
}

# within each chain, the flops of one clock driver follow each other, so a shift passes no skew between
# branches but where the chain moves on to the next driver; drivers keep the order of the placed chain
set report [open $build/reports/scan_order.txt w]
dict for {chain entries} $chains {
  set entries [lsort -integer -index 0 $entries]
  set groups [dict create]
  foreach entry $entries {
    lassign $entry position inst
    dict lappend groups [clock_driver $inst] $entry
  }
  set keyed {}
  dict for {driver members} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members])}]
    foreach member $members {
      lappend keyed [list $mean {*}$member]
    }
  }
  set order [lmap entry [lsort -real -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

  set first [lindex $entries 0 1]
  set previous [[$first findITerm SI] getNet]
  set gate [$block findInst scan_out_gate_$chain]
  set released {}
  set position 0
  foreach inst $order {
    set term [$inst findITerm SI]
    set old [$term getNet]
    if {$old ne $previous} {
      $term disconnect
      $term connect $previous
      lappend released [$old getName]
    }
    [odb::dbIntProperty_find $inst scan_position] setValue [incr position]
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  set term [$gate findITerm B]
  set old [$term getNet]
  if {$old ne $previous} {
    $term disconnect
    $term connect $previous
    lappend released [$old getName]
  }
  foreach name [lsort -unique $released] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { remove_if_unloaded $net }
  }
  puts $report "chain $chain [llength $order] flops [dict size $groups] clock drivers [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $report
