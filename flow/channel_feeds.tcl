set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a register file input net whose pins face more than one channel gets a buffer at the mouth of each channel,
# on the driver's side, so the shared bus runs along the strip and down the channels rather than over the macros,
# where M6 is the one horizontal layer
set feeds 0
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver_y ""
  set driver ""
  set groups [dict create]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal]} {
      set driver_y [lindex [$inst getLocation] 1]
      set driver [[$inst getMaster] getName]
      continue
    }
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    # pins stand on the left edge of the master, which MY turns to the east
    if {[$inst getOrient] eq "MY"} {
      set centre [expr {[$box xMax] / double($dbu) + $pin_channel / 2}]
    } else {
      set centre [expr {[$box xMin] / double($dbu) - $pin_channel / 2}]
    }
    set key [format %.0f $centre]
    dict lappend groups $key [list $term [$box yMin] [$box yMax]]
  }
  if {[dict size $groups] < 2 || [string match TIE* $driver]} continue
  foreach term [$net getBTerms] {
    set driver_y [[[lindex [$term getBPins] 0] getBBox] yMin]
  }

  incr split
  dict for {centre members} $groups {
    set bottom [tcl::mathfunc::min {*}[lmap member $members { lindex $member 1 }]]
    set top [tcl::mathfunc::max {*}[lmap member $members { lindex $member 2 }]]
    if {$driver_y ne "" && $driver_y > ($bottom + $top) / 2} {
      set y [expr {$top / double($dbu) + $macro_halo + 0.27}]
    } else {
      set y [expr {$bottom / double($dbu) - $macro_halo - 0.54}]
    }
    set pins [lmap member $members {
      set term [lindex $member 0]
      get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location [list $centre $y] \
      -buffer_name channel_feed -net_name channel_feed]
    set_dont_touch $buffer
    incr feeds
  }
}
puts "channel feeds: $feeds buffers on $split nets"
