# port registers of the PHY and AXI ports and their mean link_clk arrival against the base revision's, for a speed grade

proc port_registers {inputs outputs} {
  set registers {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    set clock_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
    if {[llength $clock_pins] == 1} {
      dict set registers [get_full_name $clock_pins] $clock_pins
    }
  }
  return [dict values $registers]
}

proc port_groups {} {
  set groups {}
  foreach {group inputs outputs} {phy {phy_rx_data[*] phy_pwr_ack[*]} {phy_tx_data[*] phy_pwr_req[*]} axi axi_* axi_*} {
    lappend groups $group [port_registers [get_ports $inputs -filter "direction == input"] \
      [get_ports $outputs -filter "direction == output"]]
  }
  return $groups
}

# mean late arrival (slow corner) and early arrival (fast corner) in ps
proc mean_arrivals {pins} {
  set late 0.0
  set early 0.0
  foreach pin $pins {
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  list [expr {$late / [llength $pins]}] [expr {$early / [llength $pins]}]
}

# the largest miss of any group at either corner, against targets {group {late early} ...}
proc latency_error {groups targets} {
  set worst 0.0
  foreach {group pins} $groups {
    lassign [mean_arrivals $pins] late early
    lassign [dict get $targets $group] late_target early_target
    set worst [expr {max($worst, abs($late - $late_target), abs($early - $early_target))}]
  }
  return $worst
}

# buffers of the link_clk tree by level, the root's first; a clock gate passes its level on
proc tree_levels {} {
  set block [ord::get_db_block]
  set levels {}
  set nets [list [[$block findBTerm link_clk] getNet]]
  while {[llength $nets]} {
    set level {}
    set next {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach term [$net getITerms] {
        if {[$term getIoType] ne "INPUT"} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend level $inst
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master] && [[$term getMTerm] getName] eq "CLK"} {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      }
    }
    if {![llength $level]} break
    lappend levels $level
    set nets $next
  }
  return $levels
}

proc report_latency {channel stage groups targets} {
  foreach {group pins} $groups {
    lassign [mean_arrivals $pins] late early
    lassign [dict get $targets $group] late_target early_target
    puts $channel [format "%s %s registers %d late_ps %.1f target %.1f early_ps %.1f target %.1f" \
      $stage $group [llength $pins] $late $late_target $early $early_target]
  }
}

# leaf buffers of the link_clk tree that clock registers of one group and none of another
proc group_leaves {groups group} {
  set leaves [dict create]
  set barred [dict create]
  foreach {name pins} $groups {
    foreach pin $pins {
      set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
      foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set leaf [$term getInst]
        if {![string match BUF* [[$leaf getMaster] getName]]} continue
        if {$name eq $group} {
          dict set leaves [$leaf getName] $leaf
        } else {
          dict set barred [$leaf getName] $leaf
        }
      }
    }
  }
  set found {}
  dict for {leaf inst} $leaves {
    if {![dict exists $barred $leaf]} {
      lappend found $inst
    }
  }
  return $found
}
