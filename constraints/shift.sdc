# scan shift mode, times in ps, loads in fF

# link_clk
create_clock -name link_clk -period 10000 [get_ports link_clk]
set_clock_uncertainty -setup 22 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

# apb_clk
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 22 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan on
# test_mode is 1 in test, which bypasses the reset synchronizers and opens scan_out
set_case_analysis 1 [get_ports test_mode]
# scan_en is 1 while shifting: flops load SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the register file Liberty is a typical view only, so its arcs carry 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set link_outside [at_mean_arrival link_clk]
set apb_outside [at_mean_arrival apb_clk]

# chains 0 to 6 and the link_clk ports
set link_inputs [get_ports {phy_rx_data[*] phy_pwr_ack[*] axi_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} -filter "direction == input"]
set link_outputs [get_ports {phy_tx_data[*] phy_pwr_req[*] axi_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} -filter "direction == output"]
set_input_delay {*}$link_outside -max 4000 $link_inputs
set_input_delay {*}$link_outside -min 0 $link_inputs
set_output_delay {*}$link_outside -max 4000 $link_outputs
set_output_delay {*}$link_outside -min 0 $link_outputs

# chain 7 and the apb_clk ports
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq scan_out[7]}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# resets
# asynchronous in this mode too: each reset port is bounded by one shift period wherever it goes, with no input delay
set_max_delay -ignore_clock_latency 10000 -from [get_ports {link_rst_n apb_rst_n}]
# the synchronizers are bypassed by test_mode in this mode, so hold and removal from the port are meaningless
set_false_path -hold -from [get_ports {link_rst_n apb_rst_n}]

# crossings between apb_clk and link_clk
# the functional link_clk period, as in func.sdc
set link_period 740.7
if {[info exists ::env(LINK_PERIOD_PS)]} {
  set link_period $::env(LINK_PERIOD_PS)
}
# the toggle handshakes carry a held word and its toggle, which two synchronizer flops take into the other domain; the word
# must settle within one functional link_clk period so that it is stable before the synchronized toggle loads it
set_max_delay -ignore_clock_latency $link_period -from [get_clocks apb_clk] -to [get_clocks link_clk]
# the link side status word and the acknowledge toggle go back to apb_clk the same way, and are bounded alike
set_max_delay -ignore_clock_latency $link_period -from [get_clocks link_clk] -to [get_clocks apb_clk]
# the clocks are asynchronous, so no hold relation exists between them; the synchronizers handle any arrival
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks link_clk]
# the clocks are asynchronous, so no hold relation exists between them; the synchronizers handle any arrival
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks apb_clk]
