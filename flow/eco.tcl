# Post-route ECO

source flow/open.tcl

# Load the fast corner beside the slow one for hold
foreach lib $fast_libs {
  read_liberty $lib
}
define_scene slow -mode default -liberty $slow_libs
define_scene fast -mode default -liberty $fast_libs

read_db $out/8_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source $rc_settings

# Copy a SPEF with its capacitance unit scaled
proc scale_spef {source target scale} {
  set input [open $source]
  set output [open $target w]
  set found 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $output "*C_UNIT [expr {$value * $scale}] $unit"
      set found 1
      break
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  if {!$found} {
    error "$source has no C_UNIT line"
  }
}

# Extract as sign-off does, from a database written for it, in a session of
# its own. Extraction in this session would rewrite the routed wires, and the
# first trial's detailed routing then met about a million violations. Each
# scene is annotated with its own copy of the SPEF, whose capacitance is
# scaled as sign-off scales it at that corner. The SDC is read again after
# the parasitics, because its port delays count from the mean clock
# arrival, which the parasitics move.
proc extract {name database} {
  set start [clock seconds]
  set spef $::out/eco_$name.spef
  file delete $spef
  exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -exit -log $::out/eco_extract_$name.log flow/extract.tcl >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    error "extraction $name wrote no SPEF"
  }
  dict for {scene scale} $::wire_cap_scale {
    scale_spef $spef $::out/eco_${name}_$scene.spef $scale
    read_spef -corner $scene $::out/eco_${name}_$scene.spef
  }
  read_sdc constraints/${::level}_func.sdc
  puts "Extraction $name took [expr {[clock seconds] - $start}] s"
}

# Measure slack, slew and capacitance on the annotated parasitics
proc measure {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  return [dict create \
    setup [sta::worst_slack_scene $slow max] \
    hold_slow [sta::worst_slack_scene $slow min] \
    hold_fast [sta::worst_slack_scene $fast min] \
    slew [sta::max_slew_violation_count] \
    slew_slack [sta::max_slew_check_slack] \
    cap [sta::max_capacitance_violation_count] \
    cap_slack [sta::max_capacitance_check_slack]]
}

proc is_clean {figures} {
  dict with figures {
    return [expr {$setup >= 0 && $hold_slow >= 0 && $hold_fast >= 0 && $slew == 0 && $cap == 0}]
  }
}

proc eco_summary {title figures} {
  set lines [list [slack_summary $title]]
  dict with figures {
    lappend lines "  max slew violations $slew, worst slack [format %.4g $slew_slack]"
    lappend lines "  max capacitance violations $cap, worst slack [format %.4g $cap_slack]"
  }
  return [join $lines "\n"]
}

# List each net's pins with their cells' masters and places, so that a net
# whose pins changed or moved shows as a changed list
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                    [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Route the nets of each pin without an access point again, from the
# DRT-1231 lines of the router's output. The error that detailed_route
# raises holds only the message id, so the output is kept by tee. A pin
# seen before loses every net of its cell.
proc pins_without_access {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pins {}
  foreach {line pin} [regexp -all -line -inline {^\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

proc find_iterm {block pin} {
  set slash [string last / $pin]
  set inst_name [string range $pin 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $inst_name]]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
}

proc remove_wires {nets} {
  set removed {}
  foreach net $nets {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend removed [$net getName]
  }
  return $removed
}

# Route in detail. The router can stop on a pin without an access point
# (DRT-1231) on a net that the repair did not touch, as the first ASAP7
# trial did on a flip-flop's SE pin. Those nets then lose their wires and
# the router runs again, a few times at most. Removing every signal wire
# is the last resort, because it routes the whole design again and ran the
# ASAP7 session out of memory once.
proc route_in_detail {block report end_iteration} {
  set options [list -output_drc $report -droute_end_iter $end_iteration -drc_report_iter_step 4 -verbose 1]
  set output $::out/eco_route_output.log
  set seen {}
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    file delete $report
    set start [clock seconds]
    if {![catch {tee -file $output [list detailed_route {*}$options]} failure]} {
      puts "Detailed routing attempt $attempt took [expr {[clock seconds] - $start}] s"
      return
    }
    if {![string match *DRT-1231* $failure]} {
      error $failure
    }
    set pins [pins_without_access $output]
    puts "Detailed routing attempt $attempt stopped on DRT-1231 after [expr {[clock seconds] - $start}] s, pins [join $pins {, }]"
    if {![llength $pins] || $attempt == 4} {
      break
    }

    # Remove the wires of the pins' nets, or of every net on a cell whose pin failed before
    set nets {}
    foreach pin $pins {
      set iterm [find_iterm $block $pin]
      if {$iterm eq "NULL"} {
        puts "Pin $pin is not in the database"
        set nets {}
        break
      }
      if {$pin in $seen} {
        foreach other [[$iterm getInst] getITerms] {
          if {[$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      } elseif {[$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
      lappend seen $pin
    }
    if {![llength $nets]} {
      break
    }
    set removed [remove_wires [lsort -unique $nets]]
    puts "Removed the wires of [llength $removed] nets to route them again: [join $removed {, }]"
  }

  # Route every signal net again from its guide
  set removed [remove_wires [signal_nets $block]]
  puts "Last resort: removed the wires of [llength $removed] nets to route the whole design again"
  file delete $report
  set start [clock seconds]
  detailed_route {*}$options
  puts "Detailed routing of the whole design took [expr {[clock seconds] - $start}] s"
}

# Move the loads that still miss the slew limit onto a buffer placed among
# them. repair_design sees no wire on the extracted parasitics (EST-0027),
# so it leaves the far loads of long high-fanout nets: in the third full
# pass 45 ASAP7 pins missed the limit at FF, where the input pins are
# larger, by up to 17 ps.
proc split_slow_loads {cell prefix} {
  set file $::out/eco_slew.rpt
  report_check_types -max_slew -violators -digits 4 > $file
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set by_net [dict create]
  foreach line $lines {
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
  set added 0
  dict for {net names} $by_net {
    set pins [get_pins [lsort -unique $names]]
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $pins]
    set location [list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]]
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $prefix$added
    puts "Moved $count loads of $net that miss the slew limit onto $prefix$added ($cell) at $location"
    incr added
  }
  return $added
}

# Judge two sets of figures on the extracted parasitics, in this order:
# worst setup slack at slow, then the worse hold slack of slow and fast,
# then the count of slew and capacitance violations. Slack at or above 0
# counts as 0, and two slacks within 1 ps count as equal.
proc ranking {figures} {
  dict with figures {
    return [list [expr {min($setup, 0.0)}] [expr {min($hold_slow, $hold_fast, 0.0)}] [expr {-($slew + $cap)}]]
  }
}

proc is_better {figures other} {
  foreach value [ranking $figures] reference [ranking $other] tolerance {1e-12 1e-12 0} {
    if {$value > $reference + $tolerance} {
      return 1
    }
    if {$value < $reference - $tolerance} {
      return 0
    }
  }
  return 0
}

# Report the worst paths and pins of the parasitics just read
proc report_paths {file} {
  file delete $file
  report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 > $file
  report_checks -path_delay min -scenes slow -group_path_count 5 -sort_by_slack -digits 3 >> $file
  report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -violators -digits 3 >> $file
}

# Report before the repair
extract before $out/8_route.odb
set figures [measure]
report_paths $out/eco_paths_before.rpt
set summaries [list [eco_summary "Timing on extracted parasitics, before the ECO" $figures]]
puts [lindex $summaries end]
set best before
set best_figures $figures
set databases [dict create before $out/8_route.odb]

# Repair on the extracted parasitics, legalize, and route the changed nets
# again. A second round repairs what the new routes moved, unless the first
# one made the figures worse.
set_dont_use $closure_dont_use
set slew_buffer [dict get {asap7 BUFx4_ASAP7_75t_R sg13g2 sg13g2_buf_4} $kit]
# Repair setup past zero, because sign-off read a port path 2.1 ps worse
# than this stage's extraction on ASAP7
set setup_margin [dict get {asap7 5 sg13g2 0.03} $kit]

# Keep SG13G2's weakest buffer out of the repair, because the repair times
# the nets it creates without wires, and a sg13g2_buf_1 that it put on an
# 83 fF fanout net led the worst path after the third pass's round
if {$kit eq "sg13g2"} {
  set_dont_use sg13g2_buf_1
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set end_iteration [dict get {asap7 8 sg13g2 20} $kit]
set violations 0
for {set round 1} {$round <= 2 && ![is_clean $figures]} {incr round} {
  set start [clock seconds]
  set previous $figures

  # Keep each cell's master and place, and each net's pins
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set pins_before {}
  foreach net [signal_nets $block] {
    dict set pins_before [$net getName] [net_pins $net]
  }

  # Repair slew, capacitance, setup and hold
  # A repair stops on RSZ-0074 where it cannot build a buffer tree from a
  # routed net's global route, as SG13G2's setup repair in the fourth pass's
  # first round and its design repair in the second did. Setup repair then
  # runs again without buffering, and the others are reported and skipped.
  global_route -start_incremental
  if {[catch {repair_design} failure]} {
    puts "Design repair stopped: $failure"
  }
  split_slow_loads $slew_buffer slew_split_${round}_
  if {[catch {repair_timing -setup -repair_tns 100 -setup_margin $setup_margin} failure]} {
    puts "Setup repair stopped: $failure"
    if {[catch {repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -skip_buffering} failure]} {
      puts "Setup repair without buffering stopped: $failure"
    }
  }
  if {[catch {repair_timing -hold -hold_margin $hold_margin} failure]} {
    puts "Hold repair stopped: $failure"
  }

  # Legalize with every unchanged cell locked, so that only new and resized
  # cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name] &&
        [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "Locked [llength $locked] of [llength [$block getInsts]] cells"
  legalize $block {{100 20} {400 100}}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Remove the wires of each net whose pins changed or moved, and route
  # those nets globally
  set changed 0
  foreach net [signal_nets $block] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  puts "Round $round: $changed nets to route again"
  if {$changed == 0} {
    puts "Round $round changed nothing, so it routes nothing and no further round runs"
    break
  }
  global_route -end_incremental -allow_congestion

  # Route in detail, at the router's own thread count
  set_thread_count $::env(ROUTE_THREADS)
  route_in_detail $block $out/eco_drc.rpt $end_iteration
  set violations [count_markers $out/eco_drc.rpt]
  puts "Router violations left: $violations"
  global_connect
  check_supplies $block

  # Repair the antennas of the new routes on SG13G2, as at routing
  if {$kit eq "sg13g2"} {
    for {set antenna_round 1} {$antenna_round <= 2} {incr antenna_round} {
      # Stop on a clean check, because repair_antennas reports a repair
      # even when it finds no violation
      if {[check_antennas] == 0} {
        break
      }
      set fences [lift_fences $block]
      set repaired [repair_antennas sg13g2_antennanp -iterations 3]
      restore_fences $block $fences
      if {!$repaired} {
        break
      }
      global_connect
      check_supplies $block
      route_in_detail $block $out/eco_drc.rpt $end_iteration
      set violations [count_markers $out/eco_drc.rpt]
      puts "Antenna round $antenna_round: router violations left: $violations"
    }
  }
  set_thread_count $::env(THREADS)
  puts "Round $round took [expr {[clock seconds] - $start}] s"

  # Report after the round
  write_db $out/eco_round$round.odb
  extract round$round $out/eco_round$round.odb
  set figures [measure]
  report_paths $out/eco_paths_round$round.rpt
  dict set databases round$round $out/eco_round$round.odb
  lappend summaries "[eco_summary "Timing on extracted parasitics, after round $round" $figures]\n  nets routed again $changed\n  router violations $violations"
  puts [lindex $summaries end]
  if {[is_better $figures $best_figures]} {
    set best round$round
    set best_figures $figures
  }
  if {[is_better $previous $figures]} {
    puts "Round $round made the figures worse, so no further round runs"
    break
  }
}

# Keep the best of the input and the rounds
set reason "it ranks first on setup at slow, then hold at slow and fast, then slew and capacitance counts"
if {$best eq "before" && [dict size $databases] == 1} {
  set reason "nothing failed, so no round ran"
} elseif {$best eq "before"} {
  set reason "no round ranked above it on setup at slow, then hold at slow and fast, then slew and capacitance counts"
}
lappend summaries "Kept the database $best ([dict get $databases $best]), because $reason"
puts [lindex $summaries end]
file copy -force [dict get $databases $best] $out/8_eco.odb.new

# Write the reports
set report [open $out/eco_timing.rpt w]
puts $report "[join $summaries "\n\n"]\n"
set paths [open $out/eco_paths_$best.rpt]
fcopy $paths $report
close $paths
close $report
file rename -force $out/8_eco.odb.new $out/8_eco.odb
