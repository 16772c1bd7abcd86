source flow/libraries.tcl

read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $file
}
read_verilog $build/synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc on_grid {value step} {
  expr {round($value / $step) * $step}
}

proc below_grid {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc above_grid {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

# area after scan insertion
# each DFFHQNx* becomes the SDFHx* of the same drive, one row-height square wider
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQNx* [$master getName]]} {
      set cell_area [expr {$cell_area + $row_height * $row_height}]
    }
  }
}

# outline
# a 3:2 die whose core, less the keep-out square of a fifth of the die width, is 63% full
set margin $core_margin
set needed [expr {($cell_area + $macro_area) / $utilization}]
set low 10.0
set high 2000.0
for {set step 0} {$step < 60} {incr step} {
  set width [expr {($low + $high) / 2}]
  set height [expr {$width * 2 / 3}]
  set keepout [expr {$width / 5}]
  set usable [expr {($width - 2 * $margin) * ($height - 2 * $margin) - pow($keepout - $margin, 2)}]
  if {$usable < $needed} { set low $width } else { set high $width }
}
set core_width [expr {ceil(($high - 2 * $margin) / $site_width) * $site_width}]
# the outline was fixed at RTL freeze; the solved width is still reported against it
puts [format "floorplan: solved core width %.3f um, frozen %.3f um" $core_width $frozen_core_width]
set core_width $frozen_core_width
set die_width [expr {$core_width + 2 * $margin}]
set core_height [expr {ceil(($die_width * 2 / 3 - 2 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
# the keep-out is rounded up to whole sites and rows (ten sites are two rows), so it always covers the full square
set keepout [above_grid [expr {$die_width / 5}] [expr {10 * $site_width}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set keepout_left [expr {$die_width - $keepout}]
set keepout_top $keepout
puts [format "floorplan: die %.3f x %.3f um, cells %.1f um2, macros %.1f um2, keep-out %.3f um" \
  $die_width $die_height $cell_area $macro_area $keepout]

# macro bands
# pairs face their pin edges across a channel that holds two pin fields and their 128-bit buses
set macro_width [microns [[[lindex $macros 0] getMaster] getWidth]]
set channel $pin_channel
set halo $macro_halo
set pair_width [expr {2 * $macro_width + $channel}]

proc find_macro {pattern} {
  foreach inst $::macros {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

proc macro_height {inst} {
  microns [[$inst getMaster] getHeight]
}

# left macro mirrored so that its pins face east, right macro upright with its pins facing west;
# rows and M4 tracks meet every 2.16 um, so a macro there has its pins on track and its edge on a row
set macro_step 2.16
proc place_pair {left right x top} {
  set y [below_grid [expr {$top - [macro_height $left]}] $::macro_step]
  place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY
  set x_right [on_grid [expr {$x + $::macro_width + $::channel}] $::site_width]
  set y [below_grid [expr {$top - [macro_height $right]}] $::macro_step]
  place_macro -macro_name [$right getName] -location [list $x_right $y] -orientation R0
  lappend ::pin_channels [list [expr {$x + $::macro_width}] $y $x_right [expr {$y + [macro_height $right]}]]
}

proc pair_bottom {top left} {
  below_grid [expr {$top - [macro_height $left]}] $::macro_step
}

set pin_channels {}

# north band: four write buffer pairs, then the command queue column;
# a pair holds one half of two beats, so the shared write bus and the beat select stay within its channel
set north_top [on_grid [expr {$core_top - $north_strip}] $row_height]
set columns 5
set free [expr {$core_right - $core_left - $west_strip - $columns * $pair_width}]
if {$free < 2 * $halo * $columns} {
  error "the north band needs [expr {$columns * ($pair_width + 2 * $halo)}] um and has [expr {$core_right - $core_left - $west_strip}]"
}
set gap [expr {$free / $columns}]
set x [expr {$core_left + $west_strip}]
foreach {left right} {b0_lo b1_lo b2_lo b3_lo b0_hi b1_hi b2_hi b3_hi} {
  set x [on_grid $x $site_width]
  place_pair [find_macro "*u_wbuf*u_ram_${left}*"] [find_macro "*u_wbuf*u_ram_${right}*"] $x $north_top
  set x [expr {$x + $pair_width + $gap}]
}
set x [on_grid [expr {$core_right - $pair_width - $halo}] $site_width]
set queue_left [find_macro "*u_cmdq*u_ram_c0*"]
place_pair $queue_left [find_macro "*u_cmdq*u_ram_c1*"] $x $north_top
set queue_top [expr {[pair_bottom $north_top $queue_left] - 4 * $halo}]
set queue_left [find_macro "*u_cmdq*u_ram_c2*"]
place_pair $queue_left [find_macro "*u_cmdq*u_ram_c3*"] $x $queue_top
if {[pair_bottom $queue_top $queue_left] < $keepout_top + 2 * $halo} {
  error "the command queue column reaches the keep-out"
}

# south band: reorder buffer pairs in the southwest, replay pairs west of the keep-out;
# a pair holds one half of both banks, so the bank select and the shared write bus stay within its channel
set south_bottom [expr {ceil(($core_bottom + $south_strip) / $macro_step - 1e-6) * $macro_step}]
set south_top [expr {$south_bottom + [macro_height [find_macro "*u_rob*u_ram_k0_lo*"]]}]
set columns 4
set free [expr {$keepout_left - 4 * $halo - $core_left - $west_strip - $columns * $pair_width}]
if {$free < 2 * $halo * $columns} {
  error "the south band needs [expr {$columns * ($pair_width + 2 * $halo)}] um west of the keep-out"
}
set gap [expr {$free / $columns}]
set x [expr {$core_left + $west_strip}]
foreach unit {u_rob u_replay} {
  foreach half {lo hi} {
    set x [on_grid $x $site_width]
    place_pair [find_macro "*${unit}*u_ram_k0_${half}*"] [find_macro "*${unit}*u_ram_k1_${half}*"] $x $south_top
    set x [expr {$x + $pair_width + $gap}]
  }
}

foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# keep-out
# no cells, and signal wires only on M6 and M7
set keepout_box [list [expr {round($keepout_left * $dbu)}] 0 [expr {round($die_width * $dbu)}] [expr {round($keepout_top * $dbu)}]]
set tech [ord::get_db_tech]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_box
}

# rows around the keep-out and the macros, then taps
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] >= $keepout_top + $halo || [microns [$box xMax]] <= $keepout_left - $halo} continue
  set sites [expr {int(($keepout_left - $halo - [microns [$box xMin]]) / $site_width)}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set site [$row getSite]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [expr {round($site_width * $dbu)}]
  }
}
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# channels
# the middle third of each pin channel carries the pair's buses and is kept free by the global placer;
# the thirds along the pin edges take the pair's read and write registers
foreach box $pin_channels {
  lassign $box left bottom right top
  set third [expr {($right - $left) / 3}]
  set box [list [expr {$left + $third}] $bottom [expr {$right - $third}] $top]
  set blockage [odb::dbBlockage_create $block {*}[lmap value $box { expr {round($value * $dbu)} }]]
  $blockage setSoft
}

source flow/pins.tcl

# targets for the floorplan check
set settings [open $build/reports/floorplan_settings.json w]
puts $settings [format {{"utilization": %.2f, "keepout_um": %.3f, "core_um": [%.3f, %.3f, %.3f, %.3f],
 "cell_area_um2": %.3f, "macro_area_um2": %.3f, "macros": %d, "pin_channel_um": %.3f,
 "signal_layers": ["M1", "M2", "M3", "M4", "M5", "M6", "M7"], "supply_layers": ["M8", "M9"],
 "scan_chains": 8, "link_chain_clock": "link_clk", "apb_chain_clock": "apb_clk",
 "pin_sides": {"S": ["phy_*", "link_clk"], "N": ["axi_*"],
               "W": ["apb_*", "irq", "link_rst_n", "apb_rst_n", "test_mode", "scan_*"]}}} \
  $utilization $keepout $core_left $core_bottom $core_right $core_top $cell_area $macro_area [llength $macros] $channel]
close $settings

save_stage 2_floorplan
