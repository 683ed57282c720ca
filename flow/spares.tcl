# Spare cells and metal revision ties

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Collect the fixed cells (taps) of each row as obstacles
set rows [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_y0 [lindex [[lindex $rows 0] getOrigin] 1]
set obstacles [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} && ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend obstacles [expr {($y - $row_y0) / $row_height}] [list [$box xMin] [$box xMax]]
  }
}

# Place a cell at the first free site at or after x in a row, and return
# the x after it
proc place_in_row {inst row_index x} {
  global rows site_width obstacles
  set row [lindex $rows $row_index]
  lassign [$row getOrigin] row_x row_y
  set width [[$inst getMaster] getWidth]
  set x [expr {$row_x + (($x - $row_x + $site_width - 1) / $site_width) * $site_width}]
  set blocked 1
  while {$blocked} {
    set blocked 0
    foreach span [expr {[dict exists $obstacles $row_index] ? [dict get $obstacles $row_index] : {}}] {
      lassign $span x_min x_max
      if {$x < $x_max && $x + $width > $x_min} {
        set x [expr {$row_x + (($x_max - $row_x + $site_width - 1) / $site_width) * $site_width}]
        set blocked 1
      }
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
  dict lappend obstacles $row_index [list $x [expr {$x + $width}]]
  return [expr {$x + $width}]
}

# Tell the center from the lanes by the fences
proc in_center {x y} {
  foreach group [$::block getGroups] {
    if {![string match center* [$group getName]]} {
      continue
    }
    set box [lindex [[$group getRegion] getBoundaries] 0]
    if {$x >= [$box xMin] && $x <= [$box xMax]} {
      return 1
    }
  }
  return 0
}

# Build each cluster at a point of a regular grid over the core, packed on
# whole sites. Legalization then settles it among the logic, and the
# placement stage fixes it, so that no later stage moves it. Cells are named
# spare_NN_KIND_K and their tie nets spare_NN_high and spare_NN_low.
lassign $spare_grid columns grid_rows
lassign $spare_ties high_cell high_pin low_cell low_pin
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set cluster 0
set kept {}
set kept_nets {}
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set prefix [format spare_%02d $cluster]
    set x [expr {[$core xMin] + round(($column + 0.5) * $core_width / $columns)}]
    set y [expr {[$core yMin] + round(($grid_row + 0.5) * $core_height / $grid_rows)}]
    set center [in_center $x $y]

    # Create the ties and their nets, kept from repair
    set ties {}
    foreach value {high low} cell [list $high_cell $low_cell] pin [list $high_pin $low_pin] {
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${prefix}_tie_$value]
      set net [odb::dbNet_create $block ${prefix}_$value]
      [$tie findITerm $pin] connect $net
      lappend kept $tie
      dict set ties $value $net
    }

    # Create the cells, tie their inputs and clock the flip-flops
    set cells [list [$block findInst ${prefix}_tie_high] [$block findInst ${prefix}_tie_low]]
    set flops 0
    foreach {kind cell count tie} $spare_cells {
      set master [[ord::get_db] findMaster $cell]
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
        foreach mterm [$master getMTerms] {
          if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          set name [$mterm getName]
          if {$kind eq "flop" && $name eq $spare_clock_pin} {
            set clock [expr {$center && $flops % 2 ? "clk_axi" : "clk_core"}]
            [$inst findITerm $name] connect [[$block findBTerm $clock] getNet]
          } elseif {$kind eq "flop" && $name in $spare_high_pins} {
            [$inst findITerm $name] connect [dict get $ties high]
          } else {
            [$inst findITerm $name] connect [dict get $ties $tie]
          }
        }

        # Flip-flops stay free, because the tree builder stops on a
        # dont_touch sink
        if {$kind eq "flop"} {
          incr flops
        } else {
          lappend kept $inst
        }
        lappend cells $inst
      }
    }

    lappend kept_nets {*}[dict values $ties]

    # Pack the cluster on whole sites around its point, row by row outward
    set first_row [expr {($y - $row_y0) / $row_height}]
    set pack_width [expr {round($spare_width * $dbu)}]
    set order {0 1 -1 2 -2 3 -3 4 -4}
    set row_step 0
    set cursor [expr {$x - $pack_width / 2}]
    foreach inst $cells {
      set row_index [expr {$first_row + [lindex $order $row_step]}]
      set end [place_in_row $inst $row_index $cursor]
      if {$end - ($x - $pack_width / 2) >= $pack_width} {
        incr row_step
        set cursor [expr {$x - $pack_width / 2}]
      } else {
        set cursor $end
      }
    }
    puts [format "Spare cluster %s at %.2f %.2f um, %s, %d cells" $prefix \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$center ? "center" : "lane"}] [llength $cells]]
    incr cluster
  }
}

# Keep the metal revision ties, and put each bit's spare tie beside its own
foreach inst [$block getInsts] {
  if {![string match u_regs.u_revision.* [$inst getName]]} {
    continue
  }
  lappend kept $inst
  if {[string match *.u_high [$inst getName]]} {
    set partner [$block findInst [regsub {u_high$} [$inst getName] u_low]]
    lassign [$partner getLocation] x y
    $inst setLocation [expr {$x + [[$partner getMaster] getWidth]}] $y
    $inst setPlacementStatus PLACED
  }
}

# Connect the supplies, which global_connect skips on dont_touch cells, and
# keep the spare gates, ties and tie nets and the revision ties from repair
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
