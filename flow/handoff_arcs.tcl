# ports on which the timing model is compared with the flat block, each with the clock of its budget
set compared_inputs [dict get {
  func {phy_rx_data[0] link_clk phy_rx_data[127] link_clk phy_pwr_ack[1] link_clk axi_wdata[0] link_clk}
  shift {scan_in[0] link_clk scan_in[6] link_clk scan_in[7] apb_clk phy_rx_data[0] link_clk}
} $::env(HANDOFF_MODE)]
set compared_outputs [dict get {
  func {phy_tx_data[0] link_clk phy_tx_data[127] link_clk phy_pwr_req[0] link_clk axi_rdata[0] link_clk}
  shift {scan_out[0] link_clk scan_out[6] link_clk scan_out[7] apb_clk phy_tx_data[0] link_clk}
} $::env(HANDOFF_MODE)]

proc worst_path {direction port delay property} {
  set ends [find_timing_paths $direction [get_ports $port] -path_delay $delay]
  if {[llength $ends] != 1} {
    error "no $delay path $direction $port"
  }
  get_property [lindex $ends 0] $property
}

# earliest and latest rising arrival of a clock at the registers, with the model's own tree delays
proc clock_latency {clock} {
  with_output_to_variable report {
    report_clock_latency -clock $clock -include_internal_latency -digits 3
  }
  if {![regexp {rise -> rise\s.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\n} $report -> early late]} {
    error "can't read the latency of $clock from:\n$report"
  }
  list $early $late
}

# setup and hold needs at the inputs, late and early clock-to-output at the outputs, all from the clock at its port;
# plain port delays of 0, a 4 fF load and no uncertainty leave only the block's own delays in the numbers
proc write_arcs {file} {
  foreach clock [get_clocks *] {
    set_clock_uncertainty 0 $clock
  }
  dict for {port clock} $::compared_inputs {
    set_input_delay 0 -clock $clock [get_ports $port]
  }
  dict for {port clock} $::compared_outputs {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
  set_load 4 [get_ports [dict keys $::compared_outputs]]

  set clocks [lsort [lmap clock [get_clocks *] {get_name $clock}]]
  set out [open $file.part w]
  foreach clock $clocks {
    puts $out [format "period %s %.3f" $clock [get_property [get_clocks $clock] period]]
  }
  dict for {port clock} $::compared_inputs {
    set period [get_property [get_clocks $clock] period]
    puts $out [format "setup %s %.3f" $port [expr {$period - [worst_path -from $port max slack]}]]
    puts $out [format "hold %s %.3f" $port [expr {-[worst_path -from $port min slack]}]]
  }
  dict for {port clock} $::compared_outputs {
    puts $out [format "late %s %.3f" $port [worst_path -to $port max arrival]]
    puts $out [format "early %s %.3f" $port [worst_path -to $port min arrival]]
  }
  foreach clock $clocks {
    lassign [clock_latency $clock] early late
    puts $out [format "tree_late %s %.3f" $clock $late]
    puts $out [format "tree_early %s %.3f" $clock $early]
  }
  close $out
  file rename -force $file.part $file
}
