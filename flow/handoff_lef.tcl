read_db $::env(HANDOFF_SOURCE)/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work $::env(HANDOFF_WORK)

proc microns {value} {
  expr {double($value) / $::dbu}
}

# keep-out, the floorplan's one hard placement blockage
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard [$blockage getBBox]
  }
}
if {[llength $hard] != 1} {
  error "the keep-out should be the one hard placement blockage, but the layout has [llength $hard]"
}
set box [lindex $hard 0]
set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
lassign [lmap value $keepout { microns $value }] left bottom right top

proc overlaps {x1 y1 x2 y2} {
  lassign $::keepout left bottom right top
  expr {$x2 > $left && $x1 < $right && $y2 > $bottom && $y1 < $top}
}

proc note {layer kind x1 y1 x2 y2} {
  if {[$layer getType] eq "ROUTING" && [overlaps $x1 $y1 $x2 $y2]} {
    dict incr ::crossing "[$layer getName] $kind"
  }
}

# no cells in the keep-out
foreach inst [$block getInsts] {
  set bounds [$inst getBBox]
  if {[overlaps [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]} {
    error "[$inst getName] lies in the keep-out"
  }
}

# metal that crosses the keep-out, counted by layer
set crossing [dict create]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        foreach part [$sbox getViaBoxes] {
          note [$part getTechLayer] supply [$part xMin] [$part yMin] [$part xMax] [$part yMax]
        }
      } else {
        note [$sbox getTechLayer] supply [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }

  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      note [$shape getTechLayer] signal [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    lassign [$shape getViaXY] x y
    foreach part [$via getBoxes] {
      note [$part getTechLayer] signal [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
        [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]
    }
  }
}

set used {}
set report [open $work/lef_keepout.txt w]
puts $report "keepout $left $bottom $right $top"
foreach key [lsort [dict keys $crossing]] {
  puts $report "$key [dict get $crossing $key]"
  lappend used [lindex $key 0]
}
close $report
set used [lsort -unique $used]
puts "keep-out $left $bottom $right $top um, crossed on $used"

# abstract with every layer in use blocked over the whole block, then opened over the keep-out on the layers that
# nothing of the block crosses there
write_abstract_lef -bloat_occupied_layers $work/abstract_full.lef

proc outside {x1 y1 x2 y2} {
  global left bottom right top
  if {$x2 <= $left || $x1 >= $right || $y2 <= $bottom || $y1 >= $top} {
    return [list [list $x1 $y1 $x2 $y2]]
  }
  set pieces {}
  if {$x1 < $left} {
    lappend pieces [list $x1 $y1 $left $y2]
  }
  if {$x2 > $right} {
    lappend pieces [list $right $y1 $x2 $y2]
  }
  set x1 [expr {max($x1, $left)}]
  set x2 [expr {min($x2, $right)}]
  if {$y1 < $bottom} {
    lappend pieces [list $x1 $y1 $x2 $bottom]
  }
  if {$y2 > $top} {
    lappend pieces [list $x1 $top $x2 $y2]
  }
  return $pieces
}

# written beside the full abstract and moved into place only when complete, since a cut-off view would look current
set source [open $work/abstract_full.lef]
set lef [open $work/abstract.lef w]
set in_obstruction 0
set layer ""
set opened {}
while {[gets $source line] >= 0} {
  set words [string map {";" " "} $line]
  switch -- [lindex $words 0] {
    OBS {
      set in_obstruction 1
    }
    END {
      set in_obstruction 0
    }
    LAYER {
      set layer [lindex $words 1]
    }
    POLYGON {
      if {$in_obstruction && $layer ni $used} {
        error "an obstruction polygon on $layer can't be opened over the keep-out"
      }
    }
    RECT {
      if {$in_obstruction && $layer ni $used} {
        regexp {^\s*} $line indent
        foreach piece [outside {*}[lrange $words end-3 end]] {
          puts $lef "${indent}RECT [join $piece] ;"
        }
        lappend opened $layer
        continue
      }
    }
  }
  puts $lef $line
}
close $source
close $lef
file rename -force $work/abstract.lef $::env(HANDOFF_LEF)
puts "obstructions opened over the keep-out on [lsort -unique $opened]"
