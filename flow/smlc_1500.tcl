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
# the level below the root takes the largest buffer: the grade's routed tree came out 9 to 12 ps slower at the slow
# corner and 6 to 9 ps at the fast one than the base's at the port registers, and a threshold swap gains mostly at the
# slow one; the root stays the base's BUFx12, or the timing models' clock latency follows the input slew otherwise
set clock_trunk_levels 1

# threshold swap after routing
# mean clock arrival in ps at the port registers of the released base, late at the slow corner and early at the fast one,
# as the swap stage measures them
set port_latency_targets {phy {290.5 150.3} axi {297.1 155.8}}
set port_latency_tolerance 1.5
set swap_rounds 6

