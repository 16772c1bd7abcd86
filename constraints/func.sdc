# functional mode, times in ps, loads in fF

# link_clk
# 1.35 GHz; a speed grade gives its own period in LINK_PERIOD_PS, and every bound of one period below follows it
set link_period 740.7
if {[info exists ::env(LINK_PERIOD_PS)]} {
  set link_period $::env(LINK_PERIOD_PS)
}
create_clock -name link_clk -period $link_period [get_ports link_clk]
set_clock_uncertainty -setup 22 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

# apb_clk
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 22 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan held off
# test_mode is 0 outside test, which selects the reset synchronizers and leaves scan_out low
set_case_analysis 0 [get_ports test_mode]
# scan_en is 0 in functional mode: flops load D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# the scan inputs are idle in functional mode; the limits give them a budget only in shift mode
set_case_analysis 0 [get_ports {scan_in[*]}]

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

# phy
set phy_inputs [get_ports {phy_rx_data[*] phy_pwr_ack[*]}]
set phy_outputs [get_ports {phy_tx_data[*] phy_pwr_req[*]}]
set_input_delay {*}$link_outside -max 260 $phy_inputs
set_input_delay {*}$link_outside -min 0 $phy_inputs
set_output_delay {*}$link_outside -max 260 $phy_outputs
set_output_delay {*}$link_outside -min 0 $phy_outputs

# axi
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$link_outside -max 370 $axi_inputs
set_input_delay {*}$link_outside -min 0 $axi_inputs
set_output_delay {*}$link_outside -max 370 $axi_outputs
set_output_delay {*}$link_outside -min 0 $axi_outputs

# apb and irq
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# resets
# link_rst_n asserts at any time and reaches only the clear pins of its synchronizer, so it is bounded to one link_clk period without a hold check
set_max_delay -ignore_clock_latency $link_period -from [get_ports link_rst_n]
# hold at the synchronizer is meaningless for an asynchronous assertion
set_false_path -hold -from [get_ports link_rst_n]
# apb_rst_n likewise reaches only its own synchronizer's clear pins
set_max_delay -ignore_clock_latency $link_period -from [get_ports apb_rst_n]
# hold at the synchronizer is meaningless for an asynchronous assertion
set_false_path -hold -from [get_ports apb_rst_n]

# crossings between apb_clk and link_clk
# the toggle handshakes carry a held word and its toggle, which two synchronizer flops take into the other domain; the word
# must settle within one link_clk period so that it is stable before the synchronized toggle loads it
set_max_delay -ignore_clock_latency $link_period -from [get_clocks apb_clk] -to [get_clocks link_clk]
# the link side status word and the acknowledge toggle go back to apb_clk the same way, and are bounded alike
set_max_delay -ignore_clock_latency $link_period -from [get_clocks link_clk] -to [get_clocks apb_clk]
# the clocks are asynchronous, so no hold relation exists between them; the synchronizers handle any arrival
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks link_clk]
# the clocks are asynchronous, so no hold relation exists between them; the synchronizers handle any arrival
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks apb_clk]
