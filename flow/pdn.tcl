source flow/libraries.tcl
load_stage 2_floorplan

source flow/pdn_grid.tcl
pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn
