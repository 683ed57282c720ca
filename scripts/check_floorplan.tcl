# Floorplan and scan check

source flow/open.tcl
set database $out/4_place.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Report one item under its key, which signoff/pending can name
proc report_check {key passed detail} {
  global failures
  if {$passed} {
    puts "PASS  $key  $::level: $detail"
  } else {
    puts "FAIL  $key  $::level: $detail"
    incr failures
  }
}

# Measure utilization as cell area over core area, leaving out taps and fill
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match "CORE_WELLTAP" [$master getType]] || [$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set measured [expr {$cell_area / $core_area}]

# Allow the core to start at the planned utilization and placement repair
# to add up to 10 points
set within [expr {$measured >= $utilization - 0.01 && $measured <= $utilization + 0.10}]
report_check utilization $within [format "%.1f%% of a %.1f um2 core, planned %.0f%%" \
  [expr {100 * $measured}] $core_area [expr {100 * $utilization}]]

# Hold each fence's cells inside it. The legalizer runs with the fences
# lifted and moves cells by about a micron, so a cell's middle may lie up
# to 2 um outside its fence.
set columns 0
set strays {}
set margin [expr {2 * $dbu}]
foreach group [$block getGroups] {
  if {[$group getRegion] eq "NULL"} {
    continue
  }
  set fence [lindex [[$group getRegion] getBoundaries] 0]
  foreach inst [$group getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < [$fence xMin] - $margin || $x > [$fence xMax] + $margin || $y < [$fence yMin] - $margin || $y > [$fence yMax] + $margin} {
      lappend strays "[$inst getName] outside [$group getName]"
    }
  }
  incr columns
}
report_check columns [expr {$columns > 0 && ![llength $strays]}] \
  "$columns fences, [llength $strays] cells more than 2 um outside their fence [join [lrange $strays 0 4] {; }]"

# Find each port's edge from its pin shapes
set die [$block getDieArea]
set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set planned ""
  dict for {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set planned $side
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edges {}
      if {[$box xMin] <= [$die xMin]} { lappend edges left }
      if {[$box xMax] >= [$die xMax]} { lappend edges right }
      if {[$box yMin] <= [$die yMin]} { lappend edges bottom }
      if {[$box yMax] >= [$die yMax]} { lappend edges top }
      if {$planned eq "" || $planned ni $edges} {
        lappend misplaced "[$bterm getName] on {$edges}, planned {$planned}"
      }
    }
  }
  incr ports
}
report_check pin_sides [expr {![llength $misplaced]}] \
  "[expr {$ports - [llength $misplaced]}] of $ports ports on their planned edges [join [lrange $misplaced 0 4] {; }]"

# Hold the routing layers to the locked top layer
set limits [open signoff/$level.limits.toml]
regexp {top_layer = "(\w+)"} [read $limits] -> top_layer
close $limits
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set max_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend above "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
report_check routing_layers [expr {$max_level <= $top_level && ![llength $above]}] \
  "signal routing and pins up to $max_routing_layer, locked top $top_layer [join [lrange $above 0 4] {; }]; routed wires are judged by the sign-off command's routing check"

# Keep TopMetal2 empty on SG13G2
if {[$tech findLayer TopMetal2] ne "NULL"} {
  set shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
          incr shapes
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal2"} {
          incr shapes
        }
      }
    }
  }
  report_check top_metal_2 [expr {$shapes == 0}] "$shapes shapes on TopMetal2"
}

# Require scan flip-flops everywhere but in the reset synchronizers and the
# spare cells, whose data is tied
set flops 0
set spare_flops 0
set plain {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master_name [[$inst getMaster] getName]
  incr flops
  if {[$inst findITerm $scan_enable_pin] ne "NULL"} {
    continue
  }
  if {[string match spare_*_flop_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  set synchronizer 0
  foreach pattern $async_flops {
    if {[string match $pattern $master_name]} {
      set synchronizer 1
    }
  }
  if {!$synchronizer} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
report_check scan [expr {$flops > 0 && ![llength $plain]}] \
  "[llength $plain] of $flops flip-flops without scan outside the reset synchronizers and the $spare_flops spare flip-flops [join [lrange $plain 0 4] {; }]"

if {$failures} {
  puts "check_floorplan: $failures failed items for $level on $database"
  exit 1
}
puts "check_floorplan: no failed items for $level on $database"
