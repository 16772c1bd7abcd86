read_db $::env(HANDOFF_SOURCE)/final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  expr {double($value) / $::dbu}
}

# edge of each signal pin from the side of the die that its shape touches
set rows {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  set pins [$term getBPins]
  if {[llength $pins] != 1} {
    error "port [$term getName] has [llength $pins] pins"
  }
  set shapes [[lindex $pins 0] getBoxes]
  if {[llength $shapes] != 1} {
    error "port [$term getName] has [llength $shapes] shapes"
  }
  set shape [lindex $shapes 0]
  set x [microns [expr {([$shape xMin] + [$shape xMax]) / 2.0}]]
  set y [microns [expr {([$shape yMin] + [$shape yMax]) / 2.0}]]
  if {[$shape yMin] == [$die yMin]} {
    set edge south
    set along $x
  } elseif {[$shape yMax] == [$die yMax]} {
    set edge north
    set along $x
  } elseif {[$shape xMin] == [$die xMin]} {
    set edge west
    set along $y
  } elseif {[$shape xMax] == [$die xMax]} {
    set edge east
    set along $y
  } else {
    error "port [$term getName] is not on the die edge"
  }
  lappend rows [list $edge $along [$term getName] [[$shape getTechLayer] getName] $x $y]
}

# west to east along the north and south edges, south to north along the others
set out [open $::env(HANDOFF_PINS) w]
puts $out "pin,edge,order,layer,x_um,y_um"
foreach edge {north south west east} {
  set order 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name layer x y
    puts $out [format "%s,%s,%d,%s,%.4f,%.4f" $name $edge [incr order] $layer $x $y]
  }
}
close $out
puts "pin order: [llength $rows] pins"
