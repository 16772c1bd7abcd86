source flow/libraries.tcl
load_stage 4_scan

# first placement, which the chains follow
global_placement -density $place_density -routability_driven {*}$placement_options

source flow/stitch.tcl

# again with the chains, then into the rows
global_placement -density $place_density -routability_driven -incremental {*}$placement_options
detailed_placement
check_placement

save_stage 5_place
