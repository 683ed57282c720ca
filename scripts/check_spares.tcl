# Spare cell and metal revision check

source flow/open.tcl
set database $out/4_place.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
if {![file readable $database]} {
  error "cannot read $database"
}

# Read the typical corner for the leakage
foreach lib $typical_libs {
  read_liberty $lib
}
define_scene typical -mode default -liberty $typical_libs

puts "check_spares: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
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

proc microns {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# Find an instance's library cell at any corner
proc library_cell {inst} {
  global library_cells
  set name [[$inst getMaster] getName]
  if {![info exists library_cells($name)]} {
    set library_cells($name) [lindex [get_lib_cells -quiet */$name] 0]
  }
  return $library_cells($name)
}

# Return the clock pin and checked enables of a clock gate, or nothing for
# any other cell. A clock gate has setup checks on its enables and a
# combinational arc from the same clock pin to its output.
proc gate_pins {inst} {
  set cell [library_cell $inst]
  if {$cell eq ""} {
    return {}
  }
  set clock_pins {}
  set enables {}
  set passes {}
  foreach arcs [$cell timing_arc_sets] {
    switch [$arcs role] {
      setup {
        lappend clock_pins [[$arcs from] name]
        lappend enables [[$arcs to] name]
      }
      combinational {
        lappend passes [[$arcs from] name]
      }
    }
  }
  set clock_pins [lsort -unique $clock_pins]
  if {[llength $clock_pins] != 1 || [lindex $clock_pins 0] ni $passes} {
    return {}
  }
  return [list [lindex $clock_pins 0] [lsort -unique $enables]]
}

# Find the output pin that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Return the constant that a tie cell puts on a net, or nothing
proc tie_value {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return ""
  }
  set cell [library_cell [$driver getInst]]
  if {$cell eq ""} {
    return ""
  }
  set port [$cell find_liberty_port [[$driver getMTerm] getName]]
  if {$port ne "NULL" && [$port function] in {0 1}} {
    return [$port function]
  }
  return ""
}

# Trace a clock pin back to its port through buffers, inverters and clock
# gates, and return the clock, the leaf net, the stages and any fault
proc trace_clock {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return [list "" "" 0 "clock pin open"]
  }
  set leaf [$net getName]
  for {set stages 0} {$stages < 100} {incr stages} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set port [[lindex $ports 0] getName]
      if {$port in {clk_core clk_axi}} {
        return [list $port $leaf $stages ""]
      }
      return [list "" $leaf $stages "reaches port $port"]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list "" $leaf $stages "net [$net getName] has no driver"]
    }
    set inst [$driver getInst]
    set cell [library_cell $inst]
    if {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          set net [$pin getNet]
        }
      }
    } elseif {[llength [set pins [gate_pins $inst]]]} {
      lassign $pins clock_pin enables
      foreach enable $enables {
        set enable_net [[$inst findITerm $enable] getNet]
        if {$enable_net eq "NULL" || [tie_value $enable_net] ne "1"} {
          return [list "" $leaf $stages "gated by [$inst getName]/$enable"]
        }
      }
      set net [[$inst findITerm $clock_pin] getNet]
    } else {
      return [list "" $leaf $stages "reaches [$inst getName] ([[$inst getMaster] getName])"]
    }
    if {$net eq "NULL"} {
      return [list "" $leaf $stages "[$inst getName] has an open input"]
    }
  }
  return [list "" $leaf $stages "no port within 100 stages"]
}

# Collect the spare cells by cluster
lassign $spare_grid columns grid_rows
set expected_clusters [expr {$columns * $grid_rows}]
lassign $spare_ties high_cell high_pin low_cell low_pin
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> number]} {
    dict lappend spares [scan $number %d] $inst
  }
}
puts "check_spares: checking [dict size $spares] clusters of $expected_clusters"

# Read each fence's box
set fences {}
foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  lappend fences [list [$group getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Check each cluster's contents, places, ties and open outputs
set problems {}
set boxes [dict create]
set regions [dict create]
set flops {}
for {set cluster 0} {$cluster < $expected_clusters} {incr cluster} {
  set prefix [format spare_%02d $cluster]
  if {![dict exists $spares $cluster]} {
    lappend problems "$prefix missing"
    puts "$prefix  missing"
    continue
  }

  # List the cells that the settings call for
  set wanted [dict create ${prefix}_tie_high [list tie $high_cell high] ${prefix}_tie_low [list tie $low_cell low]]
  foreach {kind cell count tie} $spare_cells {
    for {set index 0} {$index < $count} {incr index} {
      dict set wanted ${prefix}_${kind}_$index [list $kind $cell $tie]
    }
  }

  set tie_nets [list ${prefix}_high ${prefix}_low]
  set contents [dict create]
  set x_min ""
  foreach inst [dict get $spares $cluster] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $wanted $name]} {
      lappend problems "$name ($master) is not in the settings"
      continue
    }
    lassign [dict get $wanted $name] kind cell tie
    dict unset wanted $name
    dict incr contents "$kind $master"
    if {$master ne $cell} {
      lappend problems "$name is $master, not $cell"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend problems "$name is [$inst getPlacementStatus]"
    }
    if {$kind ne "flop" && ![$inst isDoNotTouch]} {
      lappend problems "$name is not dont_touch"
    }
    if {$kind eq "flop"} {
      lappend flops $inst
    }

    # Check the gate inputs against the cluster's tie nets, and the
    # outputs but the ties' for no net
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $kind ne "flop"} {
        if {$net eq "NULL" || [$net getName] ni $tie_nets} {
          lappend problems "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
      } elseif {[$iterm isOutputSignal] && $kind eq "tie"} {
        if {$net eq "NULL" || [$net getName] ne "${prefix}_$tie"} {
          lappend problems "$name/$pin does not drive ${prefix}_$tie"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        lappend problems "$name/$pin drives [$net getName]"
      }
    }

    set box [$inst getBBox]
    if {$x_min eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
    }
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  foreach name [dict keys $wanted] {
    lappend problems "$name missing"
  }
  if {$x_min eq ""} {
    continue
  }
  dict set boxes $cluster [list $x_min $y_min $x_max $y_max]

  # Find the fence that holds the cluster's centre
  set x [expr {($x_min + $x_max) / 2}]
  set y [expr {($y_min + $y_max) / 2}]
  set region outside
  foreach fence $fences {
    lassign $fence fence_name fence_x_min fence_y_min fence_x_max fence_y_max
    if {$x >= $fence_x_min && $x <= $fence_x_max && $y >= $fence_y_min && $y <= $fence_y_max} {
      set region $fence_name
    }
  }
  dict set regions $cluster $region

  set listing {}
  dict for {key count} $contents {
    lassign $key kind master
    if {$kind ne "tie"} {
      lappend listing "$count $kind $master"
    }
  }
  set ties [lmap key [dict keys $contents] {expr {[lindex $key 0] eq "tie" ? [lindex $key 1] : [continue]}}]
  puts [format "%s  %-12s  box %s %s %s %s um, centre %s %s, %d cells: %s; ties %s" $prefix $region \
    [microns $x_min] [microns $y_min] [microns $x_max] [microns $y_max] [microns $x] [microns $y] \
    [llength [dict get $spares $cluster]] [join $listing ", "] [join $ties " "]]
}
foreach cluster [dict keys $spares] {
  if {$cluster >= $expected_clusters} {
    lappend problems "cluster [format spare_%02d $cluster] is beyond the grid of $expected_clusters"
  }
}
set cluster_count [dict size $boxes]
report_check clusters [expr {$cluster_count == $expected_clusters && ![llength $problems]}] \
  "$cluster_count of $expected_clusters clusters, [llength $problems] faults [join [lrange $problems 0 9] {; }]"

# Count the clusters in each fence
set counts [dict create]
foreach fence $fences {
  dict set counts [lindex $fence 0] 0
}
foreach region [dict values $regions] {
  dict incr counts $region
}
puts "Clusters by fence: [join [lmap {name count} $counts {expr {"$name $count"}}] {, }]"

# Sample the core on a grid and find the point farthest from its nearest
# cluster, Manhattan, to the cluster's cell box
set step [expr {round([dict get {asap7 1 sg13g2 5} $kit] * $dbu)}]
proc samples {low high step} {
  set values {}
  for {set value $low} {$value < $high} {incr value $step} {
    lappend values $value
  }
  lappend values $high
  return $values
}
set x_samples [samples [$core xMin] [$core xMax] $step]
set y_samples [samples [$core yMin] [$core yMax] $step]
puts "check_spares: sampling the core at [llength $x_samples] x [llength $y_samples] points, [microns $step] um apart"
set cluster_boxes [dict values $boxes]
foreach x $x_samples {
  set x_distances($x) [lmap box $cluster_boxes {
    lassign $box x_min - x_max
    expr {max($x_min - $x, 0, $x - $x_max)}
  }]
}
set farthest -1
foreach y [expr {[llength $cluster_boxes] ? $y_samples : {}}] {
  set y_distances [lmap box $cluster_boxes {
    lassign $box - y_min - y_max
    expr {max($y_min - $y, 0, $y - $y_max)}
  }]
  foreach x $x_samples {
    set nearest [tcl::mathfunc::min {*}[lmap dx $x_distances($x) dy $y_distances {expr {$dx + $dy}}]]
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_point [list $x $y]
    }
  }
}
if {$farthest >= 0} {
  set farthest_text "[microns $farthest] um at [microns [lindex $farthest_point 0]] [microns [lindex $farthest_point 1]] um"
} else {
  set farthest_text "no cluster"
}
report_check distance [expr {$farthest >= 0 && $farthest <= $spare_bound * $dbu}] \
  "farthest core point $farthest_text, bound $spare_bound um"

# Trace each spare flip-flop's clock to its port
puts "check_spares: tracing the clocks of [llength $flops] spare flip-flops"
set problems {}
set clocks [dict create clk_core 0 clk_axi 0]
set cluster_clocks [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
  set name [$inst getName]
  regexp {^spare_(\d+)_} $name -> number
  set cluster [scan $number %d]
  set prefix [format spare_%02d $cluster]
  set clock_pin [$inst findITerm $spare_clock_pin]
  if {$clock_pin eq "NULL"} {
    lappend problems "$name has no pin $spare_clock_pin"
    continue
  }
  lassign [trace_clock $clock_pin] clock leaf stages fault
  if {$fault ne ""} {
    lappend problems "$name $fault"
  } else {
    dict incr clocks $clock
    dict lappend cluster_clocks $cluster $clock
  }
  puts [format "%-22s %-8s leaf %s, %d stages%s" $name [expr {$clock eq "" ? "none" : $clock}] $leaf $stages \
    [expr {$fault eq "" ? "" : ", $fault"}]]

  # Check that the data and reset inputs are on the cluster's ties
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || $iterm eq $clock_pin} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni [list ${prefix}_high ${prefix}_low] || [tie_value $net] eq ""} {
      lappend problems "$name/[[$iterm getMTerm] getName] is not tied in its cluster"
    }
  }
}

# Require an even split of the clocks in the center clusters, and
# clk_core alone in the others
dict for {cluster region} $regions {
  set found [expr {[dict exists $cluster_clocks $cluster] ? [dict get $cluster_clocks $cluster] : {}}]
  set core_count [llength [lsearch -all -exact $found clk_core]]
  set axi_count [llength [lsearch -all -exact $found clk_axi]]
  set prefix [format spare_%02d $cluster]
  if {[string match center_* $region]} {
    if {$core_count == 0 || $core_count != $axi_count} {
      lappend problems "$prefix in $region has $core_count on clk_core and $axi_count on clk_axi"
    }
  } elseif {$axi_count > 0} {
    lappend problems "$prefix in $region has $axi_count on clk_axi"
  }
}
set flop_text "[llength $flops] flip-flops, [dict get $clocks clk_core] on clk_core, [dict get $clocks clk_axi] on clk_axi"
report_check flip_flops [expr {[llength $flops] > 0 && ![llength $problems]}] \
  "$flop_text, [llength $problems] faults [join [lrange $problems 0 9] {; }]"

# Add up the spares' area and Vt
set spare_cells_all [concat {*}[dict values $spares]]
set area 0.0
set flavours [dict create]
foreach inst $spare_cells_all {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$kit eq "asap7"} {
    if {![regexp {_(R|L|SL)$} [$master getName] -> flavour]} {
      set flavour unknown
    }
    dict incr flavours $flavour
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set share [expr {100.0 * $area / $core_area}]
set area_text [format "%d cells, %.1f um2, %.2f%% of the %.1f um2 core" [llength $spare_cells_all] $area $share $core_area]
puts "Spare cells: $area_text"
if {$kit eq "asap7"} {
  set mix [join [lmap {flavour count} $flavours {expr {"$flavour $count"}}] ", "]
  set others [expr {[llength $spare_cells_all] - ([dict exists $flavours L] ? [dict get $flavours L] : 0)}]
  report_check spare_vt [expr {[llength $spare_cells_all] > 0 && $others == 0}] "$mix, $others not LVT"
} else {
  puts "Spare Vt: the kit has one Vt"
}

# Take the leakage at the typical corner from the power analysis
puts "check_spares: computing leakage at the typical corner"
set scene [sta::find_scene typical]
set block_leakage [lindex [sta::design_power $scene] 2]
set spare_leakage 0.0
set measured 0
foreach cell [get_cells -quiet spare_*] {
  set leakage [lindex [sta::instance_power $cell $scene] 2]
  if {[string is double -strict $leakage]} {
    set spare_leakage [expr {$spare_leakage + $leakage}]
    incr measured
  }
}
set leakage_valid [expr {[string is double -strict $block_leakage] && $block_leakage > 0 && $spare_leakage > 0 && $measured == [llength $spare_cells_all]}]
if {$leakage_valid} {
  set leakage_text [format "spares %.4f uW of %.3f uW, %.3f%%" [expr {$spare_leakage * 1e6}] [expr {$block_leakage * 1e6}] \
    [expr {100.0 * $spare_leakage / $block_leakage}]]
} else {
  set leakage_text "unavailable: block '$block_leakage' W, spares $spare_leakage W from $measured of [llength $spare_cells_all] cells"
}
report_check leakage $leakage_valid $leakage_text

# Check the metal revision ties, each bit's pair side by side
puts "check_spares: checking the metal revision ties"
set pair_limit [dict get {asap7 5 sg13g2 30} $kit]
set revision_ties [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_regs\.u_revision\.g_bit\\?\[(\d+)\\?\]\.u_(low|high)$} [$inst getName] -> bit value]} {
    dict set revision_ties $bit $value $inst
  }
}
set problems {}
set revision 0
set readable 1
for {set bit 0} {$bit < 8} {incr bit} {
  set places {}
  set driving {}
  foreach value {low high} {
    if {![dict exists $revision_ties $bit $value]} {
      lappend problems "bit $bit u_$value missing"
      continue
    }
    set inst [dict get $revision_ties $bit $value]
    if {![$inst isDoNotTouch]} {
      lappend problems "bit $bit u_$value is not dont_touch"
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend problems "bit $bit u_$value is unplaced"
    }
    set box [$inst getBBox]
    dict set places $value [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend driving $value
      }
    }
  }
  if {[dict size $places] != 2} {
    continue
  }
  lassign [dict get $places low] low_x low_y
  lassign [dict get $places high] high_x high_y
  set apart [expr {abs($low_x - $high_x) + abs($low_y - $high_y)}]
  if {$apart > $pair_limit * $dbu} {
    lappend problems "bit $bit ties [microns $apart] um apart"
  }
  if {[llength $driving] == 1} {
    set revision [expr {$revision | (([lindex $driving 0] eq "high") << $bit)}]
  } else {
    set readable 0
  }
  puts [format "bit %d  u_low %s %s  u_high %s %s um, %s um apart, driven from %s" $bit \
    [microns $low_x] [microns $low_y] [microns $high_x] [microns $high_y] [microns $apart] \
    [expr {[llength $driving] ? [join $driving " and "] : "neither"}]]
}
set revision_text [expr {$readable ? [format "reads 0x%02X" $revision] : "unreadable"}]
report_check revision [expr {![llength $problems]}] \
  "[dict size $revision_ties] bits found, metal revision $revision_text, pairs within $pair_limit um [join [lrange $problems 0 9] {; }]"

# Summarize
set summary [format "%d clusters, farthest point %s, %s, %s, leakage %s" $cluster_count $farthest_text $flop_text $area_text $leakage_text]
if {$failures} {
  puts "check_spares: $failures failed items for $level on $database: $summary"
  exit 1
}
puts "check_spares: no failed items for $level on $database: $summary"
