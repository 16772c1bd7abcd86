# ports on which the timing model is compared with the flat block
set compared_inputs {phy_rx_data[0] phy_rx_data[127] phy_pwr_ack[1] axi_wdata[0]}
set compared_outputs {phy_tx_data[0] phy_tx_data[127] phy_pwr_req[0] axi_rdata[0]}

proc worst_path {direction port delay property} {
  set ends [find_timing_paths $direction [get_ports $port] -path_delay $delay]
  if {[llength $ends] != 1} {
    error "no $delay path $direction $port"
  }
  get_property [lindex $ends 0] $property
}

# setup and hold needs at the inputs, late and early clock-to-output at the outputs, all from link_clk at its port;
# plain port delays of 0, a 4 fF load and no uncertainty leave only the block's own delays in the numbers
proc write_arcs {file} {
  set clock [get_clocks link_clk]
  set period [get_property $clock period]
  set_clock_uncertainty 0 $clock
  set_input_delay 0 -clock link_clk [get_ports $::compared_inputs]
  set_output_delay 0 -clock link_clk [get_ports $::compared_outputs]
  set_load 4 [get_ports $::compared_outputs]

  set out [open $file w]
  puts $out [format "period link_clk %.3f" $period]
  foreach port $::compared_inputs {
    puts $out [format "setup %s %.3f" $port [expr {$period - [worst_path -from $port max slack]}]]
    puts $out [format "hold %s %.3f" $port [expr {-[worst_path -from $port min slack]}]]
  }
  foreach port $::compared_outputs {
    puts $out [format "late %s %.3f" $port [worst_path -to $port max arrival]]
    puts $out [format "early %s %.3f" $port [worst_path -to $port min arrival]]
  }
  close $out
}
