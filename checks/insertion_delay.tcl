set corner $::env(LATENCY_CORNER)
set libraries [dict get [dict create slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS)] $corner]
foreach file [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty $file
}
read_db $::env(LATENCY_DIR)/final.odb
read_spef $::env(LATENCY_DIR)/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# the registers that a port's path starts or ends at; the clock pins of flops only, macros and clock gates aside
# a register of another clock is left out too, because its arrival would be that clock's
proc port_registers {inputs outputs} {
  set pins [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]]
  set registers [dict create]
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    set clock_pins [get_pins -of_objects $cell -filter "is_register_clock"]
    if {[llength $clock_pins] != 1 || [string match fakeregfile_* [get_property $cell ref_name]]} continue
    set clocks [lmap clock [get_property [lindex $clock_pins 0] clocks] {get_name $clock}]
    if {$clocks ne "link_clk"} continue
    dict set registers [get_full_name $cell] [lindex $clock_pins 0]
  }
  return $registers
}

# insertion delay of link_clk at each register, midway between its early and late arrival, in ps
# the report is written after both groups, so a failed session leaves no partial one
set lines {}
set groups [dict create \
  phy [list [get_ports {phy_rx_data[*] phy_pwr_ack[*]}] [get_ports {phy_tx_data[*] phy_pwr_req[*]}]] \
  axi [list [get_ports axi_* -filter "direction == input"] [get_ports axi_* -filter "direction == output"]]]
dict for {group ports} $groups {
  set registers [port_registers {*}$ports]
  if {![dict size $registers]} {
    error "no $group port register found"
  }
  set delays {}
  dict for {name pin} $registers {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "$name has no link_clk arrival"
    }
    lappend delays [expr {($early + $late) / 2}]
  }
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  lappend lines [format "%s %s registers %d mean_ps %.2f min_ps %.2f max_ps %.2f" $corner $group [llength $delays] $mean \
    [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
}
set out [open $::env(LATENCY_REPORT) w]
puts $out [join $lines \n]
close $out
