# floorplan
set utilization 0.63
set core_margin 1.08
set macro_halo 1.08
set pin_channel 14.04
set north_strip 5.4
set south_strip 5.4
set west_strip 5.4
set tap_distance 25

# power grid
set strap_pitch 5.4
set mesh_pitch 21.6

# placement
set place_density 0.68
