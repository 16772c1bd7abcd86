source flow/libraries.tcl
load_stage 3_pdn

set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  if {$net eq "NULL"} { return {} }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} { return [list port [$term getName]] }
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [list inst [$term getInst]] }
  }
  return {}
}

# the clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [driver_of $net] kind source
    if {$kind ne "inst"} { return $source }
    set inputs {}
    foreach term [$source getITerms] {
      if {[$term isInputSignal]} { lappend inputs $term }
    }
    set clock [$source findITerm CLK]
    if {$clock ne "NULL"} {
      set net [$clock getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc domain_of {inst} {
  foreach pin {CLK rclk} {
    set term [$inst findITerm $pin]
    if {$term ne "NULL"} { return [clock_root [$term getNet]] }
  }
  return ""
}

# registers and ports that a D pin's cone starts from; empty if the cone is larger than a synchronizer's
proc cone_starts {term} {
  set starts {}
  set queue [list [$term getNet]]
  set seen 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lassign [driver_of $net] kind source
    if {$kind eq "port"} {
      lappend starts [list port $source]
    } elseif {$kind eq "inst"} {
      set master [$source getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend starts [list register $source]
      } else {
        if {[incr seen] > 16} { return {} }
        foreach input [$source getITerms] {
          if {[$input isInputSignal]} { lappend queue [$input getNet] }
        }
      }
    }
  }
  return $starts
}

set clocks [lmap clock [all_clocks] { get_name $clock }]
set asynchronous_ports {link_rst_n apb_rst_n test_mode}

# synchronizer stages
# a first stage takes only registers of the other clock, or asynchronous ports; a second stage takes only a first stage
set flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQNx* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set first_stages {}
foreach inst $flops {
  set domain [domain_of $inst]
  set starts [cone_starts [$inst findITerm D]]
  set foreign 0
  set local 0
  foreach start $starts {
    lassign $start kind source
    if {$kind eq "port"} {
      if {$source in $asynchronous_ports} { incr foreign } else { incr local }
    } elseif {[domain_of $source] ne $domain} {
      incr foreign
    } else {
      incr local
    }
  }
  if {$foreign > 0 && $local == 0} { dict set first_stages $inst 1 }
}
set synchronizers $first_stages
foreach inst $flops {
  set starts [cone_starts [$inst findITerm D]]
  if {[llength $starts] == 1 && [dict exists $first_stages [lindex $starts 0 1]]} {
    dict set synchronizers $inst 1
  }
}

# swap every other DFFHQNx* for the SDFHx* of the same drive and flavor; QN stays QN, so the chains invert at every flop
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
set counts [dict create]
foreach inst $flops {
  if {[dict exists $synchronizers $inst]} continue
  set domain [domain_of $inst]
  if {$domain ni $clocks} {
    error "[$inst getName] has no clock from a port ($domain)"
  }
  regexp {^DFFHQNx(\d)_(.*)$} [[$inst getMaster] getName] -> drive library
  set master [$db findMaster SDFHx${drive}_$library]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_en
  odb::dbStringProperty_create $scan_flop scan_domain $domain
  dict incr counts $domain
  incr swapped
}
global_connect

set report [open $build/reports/scan_swap.txt w]
puts $report "swapped $swapped"
dict for {domain count} $counts {
  puts $report "domain $domain $count"
}
puts $report "synchronizer_stages [dict size $synchronizers]"
foreach inst [dict keys $synchronizers] {
  puts $report "  [$inst getName] [domain_of $inst]"
}
close $report
puts "scan: $swapped flops swapped, [dict size $synchronizers] synchronizer stages kept"

save_stage 4_scan
