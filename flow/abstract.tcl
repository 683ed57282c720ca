# Abstract and netlists

source flow/open.tcl
read_db $out/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set views $::env(VIEWS)
file mkdir $views

# Write the netlists. The plain netlist leaves out the tap and fill cells,
# which carry no logic.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $views/$level.v
write_verilog -include_pwr_gnd $views/${level}_power.v
puts "Wrote $views/$level.v and $views/${level}_power.v"

# Write the abstract, of which the pins are kept
set abstract $views/$level.pins.lef
write_abstract_lef -bloat_occupied_layers $abstract
set handle [open $abstract]
set lines [split [read $handle] "\n"]
close $handle
file delete $abstract

# Collect the signal pin boxes of each layer
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "the die does not start at the origin"
}
set width [$die xMax]
set height [$die yMax]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_boxes([[$box getTechLayer] getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
    }
  }
}

# Find the routing layers below the supply pins, which the macro's cells,
# signal wires and grid occupy
set blocked {}
foreach layer [$tech getLayers] {
  if {[$layer getName] eq $supply_pin_layer} {
    break
  }
  if {[$layer getType] eq "ROUTING"} {
    lappend blocked $layer
  }
}

# Cut the signal pins out of the die on each layer, each with a spacing
# halo, so that the chip's router reaches every pin from outside and finds
# every other track of the layer blocked. A pin must touch the die edge.
proc cut_pins {boxes spacing width height} {
  set depth [dict create left 0 right 0 bottom 0 top 0]
  set gaps [dict create left {} right {} bottom {} top {}]
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max name
    if {$x_min == 0} {
      set side left
      set reach $x_max
      set span [list [expr {$y_min - $spacing}] [expr {$y_max + $spacing}]]
    } elseif {$x_max == $width} {
      set side right
      set reach [expr {$width - $x_min}]
      set span [list [expr {$y_min - $spacing}] [expr {$y_max + $spacing}]]
    } elseif {$y_min == 0} {
      set side bottom
      set reach $y_max
      set span [list [expr {$x_min - $spacing}] [expr {$x_max + $spacing}]]
    } elseif {$y_max == $height} {
      set side top
      set reach [expr {$height - $y_min}]
      set span [list [expr {$x_min - $spacing}] [expr {$x_max + $spacing}]]
    } else {
      error "pin $name does not touch the die edge"
    }
    dict set depth $side [expr {max([dict get $depth $side], $reach + $spacing)}]
    dict lappend gaps $side $span
  }
  dict with depth {}

  # Block the inside, then each edge strip between its pins' halos
  set rects [list [list $left $bottom [expr {$width - $right}] [expr {$height - $top}]]]
  foreach side {bottom top left right} {
    if {[dict get $depth $side] == 0} {
      continue
    }
    switch $side {
      bottom {set across [list 0 $bottom]; set along [list 0 $width]}
      top {set across [list [expr {$height - $top}] $height]; set along [list 0 $width]}
      left {set across [list 0 $left]; set along [list $bottom [expr {$height - $top}]]}
      right {set across [list [expr {$width - $right}] $width]; set along [list $bottom [expr {$height - $top}]]}
    }
    set start [lindex $along 0]
    foreach gap [concat [lsort -integer -index 0 [dict get $gaps $side]] [list [list [lindex $along 1] [lindex $along 1]]]] {
      lassign $gap gap_start gap_end
      if {$gap_start > $start} {
        if {$side in {bottom top}} {
          lappend rects [list $start [lindex $across 0] $gap_start [lindex $across 1]]
        } else {
          lappend rects [list [lindex $across 0] $start [lindex $across 1] $gap_start]
        }
      }
      set start [expr {max($start, $gap_end)}]
    }
  }
  return $rects
}

# Cut the pins out of a rectangle, leaving the pieces outside them
proc subtract {rect cutters} {
  set pieces [list $rect]
  foreach cutter $cutters {
    lassign $cutter cut_x_min cut_y_min cut_x_max cut_y_max
    set kept {}
    foreach piece $pieces {
      lassign $piece x_min y_min x_max y_max
      if {$cut_x_min >= $x_max || $cut_x_max <= $x_min || $cut_y_min >= $y_max || $cut_y_max <= $y_min} {
        lappend kept $piece
        continue
      }
      if {$cut_x_min > $x_min} {
        lappend kept [list $x_min $y_min $cut_x_min $y_max]
      }
      if {$cut_x_max < $x_max} {
        lappend kept [list $cut_x_max $y_min $x_max $y_max]
      }
      set middle_x_min [expr {max($x_min, $cut_x_min)}]
      set middle_x_max [expr {min($x_max, $cut_x_max)}]
      if {$cut_y_min > $y_min} {
        lappend kept [list $middle_x_min $y_min $middle_x_max $cut_y_min]
      }
      if {$cut_y_max < $y_max} {
        lappend kept [list $middle_x_min $cut_y_max $middle_x_max $y_max]
      }
    }
    set pieces $kept
  }
  return $pieces
}

# Find the grid's shapes on the supply pin layer that reach past the supply
# pins, such as the via enclosures at the ends of the ASAP7 M9 straps
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
          lappend supply_pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}
set supply_shapes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        if {[[$sbox getTechLayer] getName] eq $supply_pin_layer} {
          lappend supply_shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $supply_pin_layer} {
          lappend supply_shapes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }
}
set overhangs {}
foreach shape [lsort -unique $supply_shapes] {
  lappend overhangs {*}[subtract $shape $supply_pins]
}
set overhangs [lsort -unique $overhangs]

# Write the obstructions in microns
set microns [$block getDbUnitsPerMicron]
set obstructions [list "  OBS"]
proc write_rects {name rects} {
  global obstructions microns
  if {[llength $rects] == 0} {
    return
  }
  lappend obstructions "    LAYER $name ;"
  foreach rect $rects {
    set corners [lmap value $rect {expr {double($value) / $microns}}]
    lappend obstructions "      RECT  [join $corners { }] ;"
  }
}
foreach layer $blocked {
  set name [$layer getName]
  set boxes [expr {[info exists pin_boxes($name)] ? $pin_boxes($name) : {}}]
  write_rects $name [cut_pins $boxes [$layer getSpacing] $width $height]
}
write_rects $supply_pin_layer $overhangs
lappend obstructions "  END"

# Put the obstructions in place of the abstract writer's, which cover the
# supply pins on their own layer and the implant layers, and stop at the
# last cell rather than the die edge
set lef {}
set skipping 0
set replaced 0
foreach line $lines {
  if {$line eq "  OBS"} {
    set skipping 1
    continue
  }
  if {$skipping} {
    if {$line eq "  END"} {
      set skipping 0
      set replaced 1
      lappend lef {*}$obstructions
    }
    continue
  }
  lappend lef $line
}
if {!$replaced} {
  error "the abstract has no obstruction section"
}
set handle [open $views/$level.lef w]
puts -nonewline $handle [join $lef "\n"]
close $handle
puts "Wrote $views/$level.lef, obstructions on [join [lmap layer $blocked {$layer getName}] {, }], and [llength $overhangs] on $supply_pin_layer past the supply pins"
