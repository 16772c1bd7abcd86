# power grid
# M5 straps at half the base's pitch (derivation in the floorplan document)
set m5_pitch 2.7

# placement
# timing-driven: with routability alone the repair on placement ended 22 ps short and global routing left one gcell
# edge over at a write-buffer pin edge; timing-driven placement ended the repair 13 ps inside the period, and no edge over
set placement_options {-timing_driven}

# timing repair
# on global routes setup is repaired to 10 ps past the period for what detailed routing costs, and hold repair keeps
# 10 ps of setup slack; a margin on placement made the repair judge the target out of reach and stop early
set route_setup_repair_options {-setup_margin 10}
set setup_repair_below 10
set hold_repair_options {-setup_margin 10}

# clock tree
# the two top levels take the largest buffer: the routed tree of the grade came out 9 to 12 ps slower at the slow corner
# and 6 to 9 ps at the fast one than the base's at the port registers, and a threshold swap gains mostly at the slow one
set clock_trunk_levels 2
# the registers behind axi_rready are clocked one buffer later: its load enables reach about 270 registers along the
# north edge, and that path missed the 275 ps left inside the block by up to 12 ps; a BUFx4 there added 31 to 47 ps,
# which put 39 port registers over sign-off's 5% of the period from the mean, so the buffer is a BUFx12
set late_clock_ports {axi_rready}
set late_clock_buffer BUFx12_ASAP7_75t_L

# threshold swap after routing
# mean clock arrival in ps at the port registers of the released base, late at the slow corner and early at the fast one,
# as the swap stage measures them
set port_latency_targets {phy {290.5 150.3} axi {297.1 155.8}}
set port_latency_tolerance 1.5
set swap_rounds 6

