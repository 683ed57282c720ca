# Stage set-up

source flow/$::env(KIT).tcl
set level $::env(LEVEL)
set out $::env(OUT)
set_thread_count $::env(THREADS)

# Read the kit at the slow corner
# Silence the ASAP7 Liberty's warning on timing groups of output pins, which is harmless.
suppress_message STA 1212
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}

# Set each scene's wire models from the kit's RC settings, with the wire
# capacitance scaled as the sign-off extraction scales it at that corner
# (SG13G2 slow 1.12, fast 0.88), so that repair sees the sign-off loads. A
# session without named scenes times the slow corner.
proc set_wire_models {} {
  set handle [open $::rc_settings]
  set settings [split [read $handle] "\n"]
  close $handle
  foreach name [sta::scenes] {
    set corner [expr {$name eq "fast" ? "fast" : "slow"}]
    set scale [dict get $::wire_cap_scale $corner]
    foreach line $settings {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*\S)\s*$} $line -> command options]} {
        continue
      }
      set index [lsearch -exact $options -capacitance]
      if {$index >= 0} {
        incr index
        lset options $index [expr {[lindex $options $index] * $scale}]
      }
      $command {*}$options -corner $name
    }
  }
}

# Keep part of each layer's tracks free in global routing. On SG13G2,
# Metal2 and Metal3 keep most of their tracks free, because a crowded
# Metal2 slows detailed routing far more than it eases global routing.
proc set_layer_adjustments {} {
  switch $::kit {
    asap7 {
      set_global_routing_layer_adjustment $::min_routing_layer-$::max_routing_layer 0.25
    }
    sg13g2 {
      set_global_routing_layer_adjustment Metal2 0.65
      set_global_routing_layer_adjustment Metal3 0.5
      set_global_routing_layer_adjustment Metal4-Metal5 0.15
    }
  }
}

# Estimate parasitics from a fresh global route of the legalized cells.
# The clock trees are balanced on these, because placement estimates put the
# ASAP7 clock arrivals 160 ps early against global routing and left 235 ps
# of skew. Unlegalized, SG13G2's tree stopped the router with STT-0009.
proc estimate_routed {} {
  legalize [ord::get_db_block] {{100 20} {400 100}}
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# Repair slew, capacitance and fanout, and split the kit's long wires
proc repair_wires {args} {
  if {$::max_wire_length > 0} {
    lappend args -max_wire_length $::max_wire_length
  }
  repair_design {*}$args
}

# Fail on any cell whose supply pins are not on a supply net
proc check_supplies {block} {
  set unconnected {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins unconnected: [join [lrange $unconnected 0 9] {, }]"
  }
}

# Put each cell that no fence holds, such as a repair buffer, into the
# fence nearest to it, because the legalizer keeps other cells out of every
# fence. Cells west of the fences stay free in the west end.
proc join_columns {block} {
  set fences {}
  set west_edge ""
  foreach group [$block getGroups] {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    if {$west_edge eq "" || [$box xMin] < $west_edge} {
      set west_edge [$box xMin]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$west_edge eq "" || $x < $west_edge} {
      continue
    }
    set nearest ""
    foreach fence $fences {
      lassign $fence x_min y_min x_max y_max group
      set dx [expr {max($x_min - $x, 0, $x - $x_max)}]
      set dy [expr {max($y_min - $y, 0, $y - $y_max)}]
      set distance [expr {$dx + $dy}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set found $group
      }
    }
    $found addInst $inst
    incr joined
  }
  puts "Joined $joined cells to their fences"
}

# Remove every fence and return what puts it back
proc lift_fences {block} {
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    set box [lindex [$region getBoundaries] 0]
    lappend fences [list [$group getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$group getInsts]]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  return $fences
}

# Put the fences back, leaving out the few cells that now straddle a fence
# edge, which check_placement would count as region violations
proc restore_fences {block fences} {
  set left_out 0
  foreach fence $fences {
    lassign $fence name x_min y_min x_max y_max members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x_min $y_min $x_max $y_max
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
      set box [$inst getBBox]
      if {[$box xMin] >= $x_min && [$box xMax] <= $x_max && [$box yMin] >= $y_min && [$box yMax] <= $y_max} {
        $group addInst $inst
      } else {
        incr left_out
      }
    }
  }
  puts "Left $left_out cells that straddle a fence edge out of their fence"
}

# Legalize with the fences lifted, and put them back after. The legalizer
# fills a fence from its edges inward where it cannot keep the cells in
# place: lane 1 of ASAP7 came out with an empty middle and edges at 90-100%
# density, where global routing overflowed, and SG13G2 failed to legalize
# (DPL-0017). Global placement has already kept each unit inside its fence,
# and the legalizer moves cells by about a micron.
proc legalize {block {windows {{100 20}}}} {
  join_columns $block
  set fences [lift_fences $block]

  # Try each window in turn, from the narrowest
  set failure ""
  foreach window $windows {
    if {![catch {detailed_placement -max_displacement $window} failure]} {
      set failure ""
      break
    }
    puts "Legalizing within $window um failed: $failure"
  }

  restore_fences $block $fences
  if {$failure ne ""} {
    error $failure
  }
}

# Mirror cells about their vertical axis where that shortens their nets, as
# optimize_mirroring does. That command takes nets of equal length in the
# order of their memory addresses, so two runs of one database mirrored
# different cells. Here they are taken in the order of their ids.
proc mirror_cells {block} {
  # Measure each net's pin box, leaving out supplies and nets of over 100 pins
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 100} {
      continue
    }
    set box [$net getTermBBox]
    set length($net) [expr {[$box dx] + [$box dy]}]
    set edges($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend nets [list $net $length($net)]
  }

  # Take the cells with a pin on the edge of a net's box, from the longest
  # net down
  set candidates {}
  foreach entry [lsort -integer -decreasing -index 1 $nets] {
    set net [lindex $entry 0]
    lassign $edges($net) x_min y_min x_max y_max
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[info exists seen($inst)] || ![$inst isCore] || [$inst isFixed]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found && ($x == $x_min || $x == $x_max || $y == $y_min || $y == $y_max)} {
        set seen($inst) 1
        lappend candidates $inst
      }
    }
  }

  # Mirror each one, and flip it back where its nets get longer
  array set mirror {R0 MY MY R0 MX R180 R180 MX R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270}
  set mirrored 0
  foreach inst $candidates {
    set inst_nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [info exists length($net)]} {
        lappend inst_nets $net
      }
    }
    set before 0
    foreach net $inst_nets {
      incr before $length($net)
    }
    set orient [$inst getOrient]
    $inst setLocationOrient $mirror($orient)
    set after 0
    foreach net $inst_nets {
      set box [$net getTermBBox]
      set new_length($net) [expr {[$box dx] + [$box dy]}]
      incr after $new_length($net)
    }
    if {$after > $before} {
      $inst setLocationOrient $orient
    } else {
      array set length [array get new_length]
      incr mirrored
    }
    array unset new_length
  }
  puts "Mirrored $mirrored of [llength $candidates] candidate cells"
}

# Count the markers of a router's report, which lacks the file when clean
proc count_markers {file} {
  set markers 0
  if {[file exists $file]} {
    set handle [open $file]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
  }
  return $markers
}

# Slack summary of the slow and fast scenes, on the last estimated parasitics
proc slack_summary {title} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set lines [list $title]
  lappend lines "  setup slow WNS [sta::format_time [sta::worst_slack_scene $slow max] 3] TNS [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 3]"
  lappend lines "  hold slow WNS [sta::format_time [sta::worst_slack_scene $slow min] 3] TNS [sta::format_time [sta::total_negative_slack_scene_cmd $slow min] 3]"
  lappend lines "  hold fast WNS [sta::format_time [sta::worst_slack_scene $fast min] 3] TNS [sta::format_time [sta::total_negative_slack_scene_cmd $fast min] 3]"
  return [join $lines "\n"]
}
