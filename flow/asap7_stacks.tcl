# ASAP7 rail via stacks

# Round a coordinate to the nearest track of a pattern
proc nearest_track {value origin step} {
  return [expr {$origin + int(round(double($value - $origin) / $step)) * $step}]
}

# Cover an interval with at least a given length, grown evenly at both ends
proc cover {low high length} {
  set short [expr {$length - ($high - $low)}]
  if {$short > 0} {
    set low [expr {$low - $short / 2}]
    set high [expr {$high + ($short + 1) / 2}]
  }
  return [list $low $high]
}

# Join each M2 rail to the straps above it by single-cut via stacks. Each
# column of stacks lies under an M9 strap. A rail of the strap's net is
# joined to M9, and a rail under an M8 strap of its own net to that strap.
# The pads between the cuts are one track wide and lie on their layer's
# tracks, stretched along the layer to its minimum area, so that each stack
# takes one vertical track on M3, M5 and M7 over a few tens of nanometres.
proc add_rail_stacks {block} {
  set tech [[ord::get_db] getTech]
  foreach name {M3 M4 M5 M6 M7 M8 M9} {
    set layer($name) [$tech findLayer $name]
  }
  foreach name {VIA23 VIA34 VIA45 VIA56 VIA67 VIA78 VIA89} {
    set via($name) [$tech findVia $name]
  }

  # Track patterns of the vertical layers in x and the horizontal ones in y
  foreach grid [$block getTrackGrids] {
    set name [[$grid getTechLayer] getName]
    if {$name in {M3 M5 M7}} {
      lassign [$grid getGridPatternX 0] origin($name) count step($name)
    } elseif {$name in {M4 M6}} {
      lassign [$grid getGridPatternY 0] origin($name) count step($name)
    }
  }

  # Collect the rails, the M8 straps and the M9 straps
  set rails {}
  set m8 {}
  set m9 {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        switch [[$box getTechLayer] getName] {
          M2 {lappend rails [list $net_name $y]}
          M8 {lappend m8 [list $net_name $y [$box xMin] [$box xMax]]}
          M9 {lappend m9 [list $net_name $x [$box yMin] [$box yMax] [$box xMin] [$box xMax]]}
        }
      }
    }
  }

  # Pad sizes from the minimum areas of the technology LEF, in nm: M3
  # 666 nm2 at 18 nm wide, M4 and M5 2000 nm2 at 24 nm, M6 and M7
  # 2187.5 nm2 at 32 nm, M8 7520 nm2 at 40 nm
  set dbu [$block getDbUnitsPerMicron]
  foreach {name nm} {M3 40 M4 84 M5 84 M6 70 M7 70 M8 190} {
    set min_length($name) [expr {$nm * $dbu / 1000}]
  }
  set nm [expr {$dbu / 1000}]

  set stacks 0
  set to_m8 0
  foreach strap $m9 {
    lassign $strap strap_net strap_x strap_y_min strap_y_max strap_x_min strap_x_max
    set x7 [nearest_track $strap_x $origin(M7) $step(M7)]
    set x5 [nearest_track $x7 $origin(M5) $step(M5)]
    set x3 [nearest_track $x5 $origin(M3) $step(M3)]
    foreach rail $rails {
      lassign $rail rail_net y
      if {$y < $strap_y_min || $y > $strap_y_max} {
        continue
      }

      # Stop at an M8 strap of the rail's own net that lies over it
      set top ""
      foreach strap8 $m8 {
        lassign $strap8 net8 y8 x8_min x8_max
        if {$net8 eq $rail_net && $y8 == $y && $x7 >= $x8_min && $x7 <= $x8_max} {
          set top M8
        }
      }
      if {$top eq "" && $rail_net eq $strap_net} {
        set top M9
      }
      if {$top eq ""} {
        continue
      }

      set y4 [nearest_track $y $origin(M4) $step(M4)]
      set y6 [nearest_track $y $origin(M6) $step(M6)]
      set swire [odb::dbSWire_create [$block findNet $rail_net] ROUTED]

      # Cuts, each with the via's own enclosures
      foreach {name cx cy} [list VIA23 $x3 $y VIA34 $x3 $y4 VIA45 $x5 $y4 VIA56 $x5 $y6 \
                              VIA67 $x7 $y6 VIA78 $x7 $y] {
        odb::dbSBox_create $swire $via($name) $cx $cy STRIPE
      }

      # Pads, each covering the via shapes of its layer
      add_pad $swire $layer(M3) v $x3 [expr {9 * $nm}] \
        [expr {min($y - 14 * $nm, $y4 - 17 * $nm)}] [expr {max($y + 14 * $nm, $y4 + 17 * $nm)}] $min_length(M3)
      add_pad $swire $layer(M4) h $y4 [expr {12 * $nm}] \
        [expr {min($x3 - 20 * $nm, $x5 - 23 * $nm)}] [expr {max($x3 + 20 * $nm, $x5 + 23 * $nm)}] $min_length(M4)
      add_pad $swire $layer(M5) v $x5 [expr {12 * $nm}] \
        [expr {min($y4 - 23 * $nm, $y6 - 27 * $nm)}] [expr {max($y4 + 23 * $nm, $y6 + 27 * $nm)}] $min_length(M5)
      add_pad $swire $layer(M6) h $y6 [expr {16 * $nm}] \
        [expr {min($x5 - 23 * $nm, $x7 - 27 * $nm)}] [expr {max($x5 + 23 * $nm, $x7 + 27 * $nm)}] $min_length(M6)
      add_pad $swire $layer(M7) v $x7 [expr {16 * $nm}] \
        [expr {min($y6 - 27 * $nm, $y - 27 * $nm)}] [expr {max($y6 + 27 * $nm, $y + 27 * $nm)}] $min_length(M7)
      if {$top eq "M9"} {
        add_pad $swire $layer(M8) h $y [expr {20 * $nm}] \
          [expr {$x7 - 27 * $nm}] [expr {$x7 + 27 * $nm}] $min_length(M8)
        odb::dbSBox_create $swire $via(VIA89) $x7 $y STRIPE

        # Lengthen the strap over a cut at the core's edge, where the strap
        # ends on the rail's outer edge and the cut's M9 would leave a step
        # shorter than the deck's minimum edge of 40 nm (M9.L.1)
        if {$y - 20 * $nm < $strap_y_min} {
          odb::dbSBox_create $swire $layer(M9) $strap_x_min [expr {$y - 20 * $nm}] $strap_x_max $strap_y_min STRIPE
        }
        if {$y + 20 * $nm > $strap_y_max} {
          odb::dbSBox_create $swire $layer(M9) $strap_x_min $strap_y_max $strap_x_max [expr {$y + 20 * $nm}] STRIPE
        }
      } else {
        incr to_m8
      }
      incr stacks
    }
  }
  puts "Rail stacks: $stacks, of which $to_m8 end on an M8 strap"
}

# Draw a pad along its layer, centered on a track, from low to high at least
proc add_pad {swire layer direction center half_width low high min_length} {
  lassign [cover $low $high $min_length] low high
  if {$direction eq "v"} {
    odb::dbSBox_create $swire $layer [expr {$center - $half_width}] $low \
      [expr {$center + $half_width}] $high STRIPE
  } else {
    odb::dbSBox_create $swire $layer $low [expr {$center - $half_width}] \
      $high [expr {$center + $half_width}] STRIPE
  }
}
