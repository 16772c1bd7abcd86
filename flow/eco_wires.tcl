# cells and pins before an edit, to find the wires it touches
proc cell_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} continue
    dict set states [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend terms "[$inst getName]/[[$term getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# nets whose pins changed or moved lose their wires, so that the router draws them again
proc clear_changed_wires {before} {
  set cleared 0
  dict for {name terms} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}

# unchanged cells go back to their places and stay there while the new and resized ones are legalized;
# timing repair may have moved some of them along late paths
proc place_new_cells {base} {
  global block
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [dict get $base $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} continue
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}


# cells of a snapshot that timing repair must leave alone, and their release
proc hold_cells {states} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $states [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  return $held
}

proc release_cells {held} {
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}
