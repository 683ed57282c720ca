# Metal-only ECO: connections

source flow/open.tcl
source flow/post_route.tcl

set start_database $::env(METAL_START)
read_db $start_database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sdc_level [regsub {_metal$} $level {}]
set ::clock_tree_built 1
set stage_start [clock seconds]
set summaries [list "Start database $start_database"]

# Find a cell or net by its Verilog name, which the database keeps with
# escaped brackets outside a port's bus
proc find_object {kind name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  foreach candidate [list $escaped $name] {
    set object [$::block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "no [string tolower $kind] $name in the start database"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
  error "[$inst getName] has no $direction pin"
}

# Return the highest routing level that a net's wire reaches, vias
# counted at their top layer
proc wire_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set level 0
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      set level [expr {max($level, [$layer getRoutingLevel])}]
    }
  }
  return $level
}

proc ns {seconds} {
  return [format "%.3f ns" [expr {$seconds * 1e9}]]
}

proc distance_um {first second} {
  lassign [$first getAvgXY] - x1 y1
  lassign [$second getAvgXY] - x2 y2
  return [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $::dbu}]
}

# Write the start DEF, against which the splice compares every other net
write_def $out/metal_start.def

# Extract the start database as sign-off does, in a session of its own,
# and time func at the slow corner
set start [clock seconds]
exec env EXTRACT_DB=$start_database EXTRACT_SPEF=$out/metal_start.spef \
  openroad -no_init -no_splash -exit -log $out/extract_metal_start.log flow/extract.tcl >@ stdout 2>@ stderr
scale_spef $out/metal_start.spef $out/metal_start_slow.spef [dict get $wire_cap_scale slow]
read_spef $out/metal_start_slow.spef
read_sdc constraints/${sdc_level}_func.sdc
report_worst_slack -max -digits 3
puts "Extraction and timing took [expr {[clock seconds] - $start}] s"

# Keep every rerouted net below the frozen layers, old wiring included
set top_layer $::env(METAL_TOP_LAYER)
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]

# Move bit 0 of the metal revision from its tie-low to its tie-high
lassign $tie_low low_cell low_pin
lassign $tie_high high_cell high_pin
set revision_net [find_object Net {u_regs.metal_revision[0]}]
set revision_low [find_object Inst {u_regs.u_revision.g_bit[0].u_low}]
set revision_high [find_object Inst {u_regs.u_revision.g_bit[0].u_high}]
set low_iterm [$revision_low findITerm $low_pin]
set high_iterm [$revision_high findITerm $high_pin]
if {[$low_iterm getNet] ne $revision_net || [$high_iterm getNet] ne "NULL"} {
  error "bit 0 of the metal revision is not on its tie-low with the tie-high open"
}
if {[wire_level $revision_net] > $top_level} {
  error "[$revision_net getName] is routed above $top_layer"
}
foreach inst [list $revision_low $revision_high] {
  $inst setDoNotTouch 0
}
$low_iterm disconnect
$high_iterm connect $revision_net
foreach inst [list $revision_low $revision_high] {
  $inst setDoNotTouch 1
}
lappend summaries "Metal revision bit 0: [$revision_net getName] moved from [pin_name $low_iterm] to [pin_name $high_iterm], [format %.2f [distance_um $low_iterm $high_iterm]] um apart"
puts [lindex $summaries end]

# List each cluster's spare inverters whose input is still on the
# cluster's tie-low
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_inverter_\d+$} [$inst getName] -> prefix]} {
    continue
  }
  set net [[signal_pin $inst input] getNet]
  if {$net ne "NULL" && [$net getName] eq "${prefix}_low"} {
    dict lappend clusters $prefix $inst
  }
}
dict for {prefix inverters} $clusters {
  if {[llength $inverters] < 2} {
    dict unset clusters $prefix
  } else {
    dict set clusters $prefix [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $inverters]
  }
}
if {![dict size $clusters]} {
  error "no spare cluster has two free inverters"
}

# Take single-load nets whose load has the slack that a spare pair at the
# bound's distance costs, and for each the cluster nearest to that
# distance, within it
set slack_needed [expr {$::env(METAL_SLACK_NS) * 1e-9}]
set candidates {}
foreach net [signal_nets $block] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
    continue
  }
  set name [$net getName]
  if {[string match spare_* $name] || [string match u_regs.metal_revision* $name]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 2} {
    continue
  }
  lassign $iterms first second
  if {[$first isOutputSignal] && [$second isInputSignal]} {
    set driver $first
    set load $second
  } elseif {[$second isOutputSignal] && [$first isInputSignal]} {
    set driver $second
    set load $first
  } else {
    continue
  }
  set load_name [[$load getMTerm] getName]
  if {[string match spare_* [[$load getInst] getName]] || $load_name in [list $scan_enable_pin $scan_input_pin]} {
    continue
  }

  # Keep to nets between synthesized cells, whose names hold their module
  # path, because a repair buffer's net carries no function of its own
  if {![string match *.* [[$driver getInst] getName]] || ![string match *.* [[$load getInst] getName]]} {
    continue
  }
  set load_pin [get_pins -quiet [pin_name $load]]
  if {$load_pin eq ""} {
    continue
  }
  set slack [get_property $load_pin slack_max]
  if {![string is double -strict $slack] || [sta::time_ui_sta $slack] < $slack_needed} {
    continue
  }
  set best ""
  dict for {prefix inverters} $clusters {
    set distance [distance_um $load [signal_pin [lindex $inverters 0] input]]
    if {$distance <= $spare_bound && ($best eq "" || $distance > [lindex $best 1])} {
      set best [list $prefix $distance]
    }
  }
  if {$best ne ""} {
    lappend candidates [list $net $driver $load [sta::time_ui_sta $slack] {*}$best]
  }
}
puts "Single-load nets with [ns $slack_needed] of setup slack and a free spare pair within $spare_bound um: [llength $candidates]"

# Rank them by distance to the bound, then by slack, and take the first
# whose path starts and ends in clk_axi and whose net and cluster tie are
# routed below the frozen layers
set ranked [lsort -real -decreasing -index 3 $candidates]
set ranked [lsort -real -decreasing -index 5 $ranked]
set chosen ""
set passed_over [dict create clock 0 layer 0]
foreach candidate [lrange $ranked 0 199] {
  lassign $candidate net driver load slack prefix distance
  set path [find_timing_paths -through [get_pins [pin_name $load]] -path_delay max]
  if {$path eq ""} {
    continue
  }
  set launch [get_property [get_property $path startpoint_clock] full_name]
  set capture [get_property [get_property $path endpoint_clock] full_name]
  if {$launch ne "clk_axi" || $capture ne "clk_axi"} {
    dict incr passed_over clock
    continue
  }
  if {[wire_level $net] > $top_level || [wire_level [$block findNet ${prefix}_low]] > $top_level} {
    dict incr passed_over layer
    continue
  }
  set chosen $candidate
  break
}
puts "Passed over [dict get $passed_over clock] candidates outside clk_axi and [dict get $passed_over layer] routed above $top_layer"
if {$chosen eq ""} {
  error "no candidate net among the first [llength [lrange $ranked 0 199]]"
}
lassign $chosen net driver load slack prefix distance
lassign [lrange [dict get $clusters $prefix] 0 1] first_inverter second_inverter
lappend summaries [join [list \
  "Moved load: net [$net getName] from [pin_name $driver] to [pin_name $load], clk_axi to clk_axi, routed up to [[[ord::get_db_tech] findRoutingLayer [wire_level $net]] getName]" \
  "  setup slack at the load [ns $slack] against [ns $slack_needed] needed" \
  "  spare cluster $prefix, [format %.2f $distance] um from the load against the bound of $spare_bound um" \
  "  inverters [$first_inverter getName] and [$second_inverter getName]"] "\n"]
puts [lindex $summaries end]
report_checks -through [get_pins [pin_name $load]] -path_delay max -fields {slew cap fanout} -digits 3 > $out/metal_path_before.rpt

# Move the load onto the spare pair: the net drives the first inverter, the
# first drives the second, and the second drives the load. The inverters'
# inputs leave the tie net.
set tie_net [$block findNet ${prefix}_low]
set spare_cells [list $first_inverter $second_inverter]
foreach inst $spare_cells {
  $inst setDoNotTouch 0
}
$tie_net setDoNotTouch 0
set first_input [signal_pin $first_inverter input]
set second_input [signal_pin $second_inverter input]
$load disconnect
$first_input disconnect
$second_input disconnect
$first_input connect $net
set middle_net [odb::dbNet_create $block [$first_inverter getName]_output]
[signal_pin $first_inverter output] connect $middle_net
$second_input connect $middle_net
set load_net [odb::dbNet_create $block [$second_inverter getName]_output]
[signal_pin $second_inverter output] connect $load_net
$load connect $load_net
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}
$tie_net setDoNotTouch 1

# Remove the wires of the changed nets, and list them by role for the
# routing and final sessions
set changed [dict create revision $revision_net source $net middle $middle_net load $load_net tie $tie_net]
remove_wires [dict values $changed]
set handle [open $out/metal_nets.txt w]
dict for {role changed_net} $changed {
  puts $handle "$role\t[$changed_net getName]"
}
close $handle
lappend summaries "Changed nets: [join [lmap changed_net [dict values $changed] {$changed_net getName}] {, }]"
puts [lindex $summaries end]

# Write the patched DEF for the routing session and the splice
write_def $out/metal_patched.def
lappend summaries "Stage time [expr {[clock seconds] - $stage_start}] s"
set report [open $out/metal_eco.rpt w]
puts $report [join $summaries "\n"]
close $report
