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
# the base's tree: laid out from the RTL of release 1.5, the grade's tree builder made a tree of depth 5 to 6 where the
# base's has 6 to 8, and with the largest buffer on the level below the root its port registers saw the clock 5 to 10
# ps before the base's; without it they are within 3.5 ps at SS and FF
set clock_trunk_levels 0

# threshold swap after routing
# mean clock arrival in ps at the port registers of the base, late at the slow corner and early at the fast one, as the
# swap stage measures them (make port-latency on the base's build of release 1.7)
set port_latency_targets {phy {297.0 153.8} axi {295.2 154.6}}
set port_latency_tolerance 1.5
set swap_rounds 6
# paths within 10 ps of the period take SLVT too: the flow's extraction read the grade's worst path at +1.5 ps
set swap_setup_margin 10

