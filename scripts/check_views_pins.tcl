# Abstract against netlist

source flow/$::env(KIT).tcl
set level $::env(LEVEL)
set views $::env(VIEWS)
set netlist $::env(NETLIST)
set failures 0

proc report {passed message} {
  global failures
  if {$passed} {
    puts "check_views: PASS $message"
  } else {
    puts "check_views: FAIL $message"
    incr failures
  }
}

# Read the kit and the abstract
suppress_message STA 1212
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $typical_libs {
  read_liberty $lib
}
set tech [ord::get_db_tech]
read_lef $views/$level.lef
set library [lindex [[ord::get_db] getLibs] end]
set masters [$library getMasters]
report [expr {[llength $masters] == 1}] "abstract holds one macro ([llength $masters])"
set macro [lindex $masters 0]
set microns [$tech getDbUnitsPerMicron]
set width [$macro getWidth]
set height [$macro getHeight]
puts "check_views: macro [$macro getName], [expr {$width / double($microns)}] x [expr {$height / double($microns)}] um"

# Link the netlist with the kit's cells
read_verilog $netlist
link_design [$macro getName]
set block [ord::get_db_block]
set unknown {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getLib] eq $library} {
    lappend unknown [$inst getName]
  }
}
report [expr {[llength [$block getInsts]] > 0 && [llength $unknown] == 0}] \
  "[file tail $netlist] links [llength [$block getInsts]] instances of the kit's cells"

# Compare names and directions
set netlist_pins {}
foreach bterm [$block getBTerms] {
  dict set netlist_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType]]
}
set abstract_pins {}
foreach mterm [$macro getMTerms] {
  dict set abstract_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType]]
}
set supplies [dict keys [dict filter $abstract_pins script {name type} {expr {[lindex $type 1] in {POWER GROUND}}}]]
set with_supplies 0
foreach name $supplies {
  if {[dict exists $netlist_pins $name]} {
    set with_supplies 1
  }
}
set missing {}
set extra {}
set turned {}
dict for {name type} $abstract_pins {
  if {$name in $supplies && !$with_supplies} {
    continue
  }
  if {![dict exists $netlist_pins $name]} {
    lappend missing $name
  } elseif {[lindex [dict get $netlist_pins $name] 0] ne [lindex $type 0]} {
    lappend turned "$name [lindex $type 0] against [lindex [dict get $netlist_pins $name] 0]"
  }
}
dict for {name type} $netlist_pins {
  if {![dict exists $abstract_pins $name]} {
    lappend extra $name
  }
}
report [expr {[llength $missing] == 0}] "every abstract pin is a netlist port ([llength $missing] missing[expr {[llength $missing] ? {: } : {}}][join [lrange $missing 0 9] { }])"
report [expr {[llength $extra] == 0}] "every netlist port is an abstract pin ([llength $extra] extra[expr {[llength $extra] ? {: } : {}}][join [lrange $extra 0 9] { }])"
report [expr {[llength $turned] == 0}] "directions agree on [dict size $netlist_pins] ports[expr {[llength $turned] ? {: } : {}}][join [lrange $turned 0 4] {, }]"

# Compare bus widths, counting the bits of each bus and its highest index
proc buses {names} {
  set widths {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      dict lappend widths $base $index
    }
  }
  dict map {base indices} $widths {
    list [llength $indices] [tcl::mathfunc::max {*}$indices]
  }
}
set netlist_buses [buses [dict keys $netlist_pins]]
set abstract_buses [buses [dict keys $abstract_pins]]
set differing {}
foreach base [lsort -unique [concat [dict keys $netlist_buses] [dict keys $abstract_buses]]] {
  set netlist_width {0 -1}
  set abstract_width {0 -1}
  if {[dict exists $netlist_buses $base]} {
    set netlist_width [dict get $netlist_buses $base]
  }
  if {[dict exists $abstract_buses $base]} {
    set abstract_width [dict get $abstract_buses $base]
  }
  if {$netlist_width ne $abstract_width || [lindex $netlist_width 0] != [lindex $netlist_width 1] + 1} {
    lappend differing "$base netlist [lindex $netlist_width 0] bits, abstract [lindex $abstract_width 0] bits"
  }
}
report [expr {[llength $differing] == 0}] "bus widths agree on [dict size $netlist_buses] buses[expr {[llength $differing] ? {: } : {}}][join $differing {, }]"

# Check the supply pins' layer
set kinds [dict create POWER 0 GROUND 0]
set stray {}
foreach mterm [$macro getMTerms] {
  set type [$mterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  dict incr kinds $type
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne $supply_pin_layer} {
        lappend stray [$mterm getName]
      }
    }
  }
}
report [expr {[dict get $kinds POWER] == 1 && [dict get $kinds GROUND] == 1}] \
  "abstract has one power and one ground pin ([dict get $kinds POWER] and [dict get $kinds GROUND])"
report [expr {[llength $stray] == 0}] "supply pins only on $supply_pin_layer[expr {[llength $stray] ? {: shapes of } : {}}][join [lsort -unique $stray] { }]"

# Check each signal pin's edge and layer. Pins on the long edges sit on the
# vertical pin layer, pins on the ends on the horizontal one.
set misplaced {}
set signal_count 0
foreach mterm [$macro getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_count
  set name [$mterm getName]
  set side ""
  foreach {edge patterns} $pin_sides {
    foreach pattern $patterns {
      if {$side eq "" && [string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set layer_name [expr {$side in {top bottom} ? $pin_layer_vertical : $pin_layer_horizontal}]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set on_edge [dict get [list left [expr {[$box xMin] == 0}] right [expr {[$box xMax] == $width}] \
                               bottom [expr {[$box yMin] == 0}] top [expr {[$box yMax] == $height}] {} 0] $side]
      set layer [$box getTechLayer]
      if {!$on_edge || $layer eq "NULL" || [$layer getName] ne $layer_name} {
        lappend misplaced "$name ([expr {$layer eq "NULL" ? "no layer" : [$layer getName]}], expected $layer_name on the $side edge)"
      }
    }
  }
  if {$shapes == 0} {
    lappend misplaced "$name (no shape)"
  }
}
report [expr {[llength $misplaced] == 0}] "$signal_count signal pins on their edges and layers[expr {[llength $misplaced] ? {: } : {}}][join [lrange $misplaced 0 4] {, }]"

# Check that no two signal pins on a layer come closer than its spacing
set crowded {}
set layer_pins {}
foreach mterm [$macro getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} {
        dict lappend layer_pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$mterm getName]]
      }
    }
  }
}
dict for {name rects} $layer_pins {
  set spacing [[$tech findLayer $name] getSpacing]
  for {set first 0} {$first < [llength $rects]} {incr first} {
    lassign [lindex $rects $first] x_min y_min x_max y_max pin
    for {set second [expr {$first + 1}]} {$second < [llength $rects]} {incr second} {
      lassign [lindex $rects $second] other_x_min other_y_min other_x_max other_y_max other
      set gap_x [expr {max($other_x_min - $x_max, $x_min - $other_x_max)}]
      set gap_y [expr {max($other_y_min - $y_max, $y_min - $other_y_max)}]
      if {$pin ne $other && max($gap_x, $gap_y) < $spacing} {
        lappend crowded "$pin and $other on $name"
      }
    }
  }
}
report [expr {[llength $crowded] == 0}] "signal pins keep their layer's spacing[expr {[llength $crowded] ? {: } : {}}][join [lrange $crowded 0 4] {, }]"

# Check that the obstructions cover each routing layer below the supply pins,
# apart from the pins, and touch no pin
set pin_area {}
set pin_rects {}
foreach mterm [$macro getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        dict lappend pin_rects [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set blocked_area {}
set touching {}
foreach box [$macro getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    continue
  }
  set name [$layer getName]
  dict incr blocked_area $name [expr {[$box getDX] * [$box getDY]}]
  if {[dict exists $pin_rects $name]} {
    foreach rect [dict get $pin_rects $name] {
      lassign $rect x_min y_min x_max y_max
      if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
        lappend touching $name
      }
    }
  }
}
set thin {}
set layer_names {}
foreach layer [$tech getLayers] {
  if {[$layer getName] eq $supply_pin_layer} {
    break
  }
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  lappend layer_names $name
  set area [expr {[dict exists $blocked_area $name] ? [dict get $blocked_area $name] : 0}]
  set share [expr {double($area) / ($width * double($height))}]
  if {$share < 0.99} {
    lappend thin "$name [format %.1f [expr {100 * $share}]]%"
  }
}
report [expr {[llength $thin] == 0}] "obstructions cover at least 99% of [join $layer_names {, }][expr {[llength $thin] ? {: } : {}}][join $thin {, }]"
report [expr {[llength $touching] == 0}] "no obstruction overlaps a pin[expr {[llength $touching] ? { on } : {}}][join [lsort -unique $touching] { }]"

if {$failures} {
  puts "check_views: $failures pin checks failed on [file tail $netlist]"
  exit 1
}
