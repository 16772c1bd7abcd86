add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails on M1 and M2, straps on M5 and M6 over cells and macros alike, and an M8 and M9 mesh whose M9 straps are the pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
# M7 is at most 0.544 um wide, so it gets straps of its own under the M9 straps instead of wide stack pads
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.056 -pitch $m7_pitch -offset [expr {$mesh_offset + 0.528}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the wide M6 to M7 cuts need 0.34 um along their length and 0.08 um across, and the M8 to M9 cuts 114 nm,
# or the cut spacing rules fail; M5 gets no stacks to M8, since each would block M6, the one horizontal layer
# over a macro, for the height of the M8 strap
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# register files: their M4 supply stripes meet the M5 straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
