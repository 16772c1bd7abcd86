# floorplan
set utilization 0.63
# fixed at RTL freeze from the solve below at 63% (commit 7c22835's netlist); die 210.384 x 140.400 um
set frozen_core_width 208.224
set core_margin 1.08
set macro_halo 1.08
set pin_channel 14.04
set north_strip 8.1
set south_strip 10.8
set west_strip 5.4
set tap_distance 25

# power grid
set strap_pitch 5.4
set m5_pitch $strap_pitch
set m6_pitch $strap_pitch
set mesh_pitch 10.8
set mesh_offset 5.0
set m7_pitch $mesh_pitch

# placement
set place_density 0.62
set placement_options {}

# timing repair
# options added to the setup repairs on placement, to the setup repair on global routes, which runs under a slack of
# setup_repair_below, and to every hold repair
set setup_repair_options {}
set route_setup_repair_options {}
set setup_repair_below 0
set hold_repair_options {}

# clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_trunk_levels 0
set clock_trunk_buffer BUFx16f_ASAP7_75t_L

# routing
# share of each layer that global routing leaves to the detailed router; the platform leaves 25% everywhere, but the grid's
# shapes are blockages already and M6 and M7 carry no cell pins
set layer_adjustments {M2 0.2 M3 0.2 M4 0.2 M5 0.15 M6 0.1 M7 0.1}
set global_route_options {}
