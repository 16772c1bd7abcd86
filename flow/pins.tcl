# pins in bit order, paired buses interleaved

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc interleave {first second} {
  set names {}
  foreach a $first b $second {
    if {$a ne ""} { lappend names $a }
    if {$b ne ""} { lappend names $b }
  }
  return $names
}

# spread the names evenly over [start, end] on one edge, on the layer's tracks
proc place_edge {edge names start end} {
  set count [llength $names]
  set step [expr {($end - $start) / $count}]
  if {$edge in {north south}} {
    set layer M5
    set pitch 0.048
    set offset 0.012
  } else {
    set layer M4
    set pitch 0.048
    set offset 0.012
  }
  set index 0
  foreach name $names {
    set along [expr {$start + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      north { set location [list $along $::die_height] }
      south { set location [list $along 0] }
      west { set location [list 0 $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# south: received lanes under the reorder buffer, sent lanes under the replay buffer, link_clk beside the keep-out;
# the power handshake sits at the seam between the two
set rob_east 0
set replay_west $die_width
foreach inst $macros {
  set box [$inst getBBox]
  if {[string match *u_rob* [$inst getName]]} { set rob_east [expr {max($rob_east, [microns [$box xMax]])}] }
  if {[string match *u_replay* [$inst getName]]} { set replay_west [expr {min($replay_west, [microns [$box xMin]])}] }
}
set seam [expr {($rob_east + $replay_west) / 2}]
set south_end [expr {$keepout_left - 2 * $halo}]
set south_pitch [expr {($south_end - $core_left) / 260.0}]
place_edge south [bits phy_rx_data 128] $core_left [expr {$seam - 2 * $south_pitch}]
place_edge south [interleave [bits phy_pwr_ack 2] [bits phy_pwr_req 2]] [expr {$seam - 2 * $south_pitch}] [expr {$seam + 2 * $south_pitch}]
place_edge south [bits phy_tx_data 128] [expr {$seam + 2 * $south_pitch}] $south_end
place_edge south {link_clk} $south_end [expr {$keepout_left - $halo}]

# north: write and read data over the write buffer, commands and responses over the queues
set north [interleave [bits axi_wdata 128] [bits axi_rdata 128]]
lappend north {*}[bits axi_wstrb 16] axi_wlast axi_wvalid axi_wready axi_rresp[0] axi_rresp[1] axi_rlast axi_rvalid axi_rready
lappend north {*}[interleave [bits axi_rid 8] [bits axi_bid 8]] axi_bresp[0] axi_bresp[1] axi_bvalid axi_bready
foreach field {id addr len size burst qos} width {8 40 8 3 2 4} {
  lappend north {*}[interleave [bits axi_aw$field $width] [bits axi_ar$field $width]]
}
lappend north axi_awvalid axi_arvalid axi_awready axi_arready
place_edge north $north $core_left $core_right

# west: sideband at the south end, apb above it
set west [interleave [bits scan_in 8] [bits scan_out 8]]
lappend west scan_en test_mode link_rst_n apb_rst_n apb_clk
lappend west apb_psel apb_penable apb_pwrite apb_pready apb_pslverr irq {*}[bits apb_paddr 12]
lappend west {*}[interleave [bits apb_pwdata 32] [bits apb_prdata 32]]
place_edge west $west $core_bottom $core_top

# every port placed once
set placed 0
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  if {[llength [$term getBPins]] == 0} {
    error "port [$term getName] has no pin"
  }
  incr placed
}
puts "pins: $placed placed"
