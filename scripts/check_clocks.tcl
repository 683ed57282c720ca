# Clock insertion and balance check

source flow/open.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set database $out/6_cts.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}

# Time only the corner under check
if {$corner eq "fast"} {
  foreach lib $fast_libs {
    read_liberty $lib
  }
}
define_scene $corner -mode default -liberty [set ${corner}_libs]

read_db $database
set ::clock_tree_built 1
read_sdc constraints/${level}_${mode}.sdc

# Read the corner's extracted parasitics where a folder of views is given,
# else estimate them from placement, or from a fresh global route with
# ESTIMATE=routed
if {[info exists ::env(VIEWS)]} {
  set view_level $level
  if {[info exists ::env(VIEW_LEVEL)]} {
    set view_level $::env(VIEW_LEVEL)
  }
  read_spef $::env(VIEWS)/${view_level}_$corner.spef
} else {
  set_wire_models
  if {$kit eq "asap7"} {
    set_wire_rc -clock -layer M5
  }
  if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "routed"} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    set_layer_adjustments
    global_route -allow_congestion
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# The crossing limit is the in-lane skew target of the timing budget, so
# that a crossing path sees no more skew than a path inside a lane.
set limit [dict get {asap7 25 sg13g2 0.100} $kit]
set unit [dict get {asap7 ps sg13g2 ns} $kit]
set digits [dict get {asap7 1 sg13g2 3} $kit]
set failures 0
set label "$level $corner $mode"

# Report one item under its key, which signoff/pending can name
proc report_check {key passed detail} {
  global failures label
  if {$passed} {
    puts "PASS  $key  $label: $detail"
  } else {
    puts "FAIL  $key  $label: $detail"
    incr failures
  }
}

# Latency of a register clock pin, midway between early and late, or an
# empty string where no rising clock edge reaches it
proc latency {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

# Summary of a list of pins: count, min, max, mean and the pins left out
proc summarize {pins} {
  set values {}
  set missing 0
  foreach pin $pins {
    set value [latency $pin]
    if {$value eq ""} {
      incr missing
    } else {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return [list 0 0 0 0 $missing]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean $missing]
}

# Report each clock's insertion and skew at its registers
foreach clock {clk_core clk_axi} {
  lassign [summarize [all_registers -clock $clock -clock_pins]] count low high mean missing
  set text [format "%d registers, latency min %.*f max %.*f mean %.*f, skew %.*f %s" \
    $count $digits $low $digits $high $digits $mean $digits [expr {$high - $low}] $unit]
  append text ", $missing registers without a rising clock edge"
  report_check $clock.insertion [expr {$count > 0 && $missing == 0}] $text
}

# Compare the mean insertion at the registers that capture a path from the
# other clock
proc crossing_pins {from to} {
  set pins {}
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
               -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set inst [get_cells -of_objects [get_property $path endpoint]]
    lappend pins {*}[get_pins -of_objects $inst -filter "is_clock"]
  }
  return $pins
}
lassign [summarize [crossing_pins clk_axi clk_core]] core_count - - core_mean
lassign [summarize [crossing_pins clk_core clk_axi]] axi_count - - axi_mean
set difference [expr {$core_mean - $axi_mean}]
report_check crossing_balance [expr {$core_count > 0 && $axi_count > 0 && abs($difference) <= $limit}] \
  [format "clk_core mean %.*f at %d registers, clk_axi mean %.*f at %d registers, difference %.*f %s, limit %s" \
    $digits $core_mean $core_count $digits $axi_mean $axi_count $digits $difference $unit $limit]

# Register clock pins of the registers on port paths, the data inputs'
# first registers and the outputs' last
proc port_register_pins {} {
  set registers {}
  set from_inputs [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                     -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $from_inputs {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      lappend registers [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set to_outputs [find_timing_paths -to [all_outputs] -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $to_outputs {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      lappend registers [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set pins {}
  foreach inst [lsort -unique $registers] {
    lappend pins {*}[get_pins -of_objects [get_cells $inst] -filter "is_clock"]
  }
  return $pins
}

# Name the region of the die that holds a cell: the fence whose box
# holds its center, or the west end west of every fence
set block [ord::get_db_block]
set fences {}
set west_edge ""
foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  lappend fences [list [$group getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$west_edge eq "" || [$box xMin] < $west_edge} {
    set west_edge [$box xMin]
  }
}
proc region_of {cell} {
  global fences west_edge
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $west_edge} {
    return west_end
  }
  foreach fence $fences {
    lassign $fence name x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      return $name
    }
  }
  return outside
}

# Hold each region's mean arrival near the port registers' mean, and each
# lane's registers within the in-lane skew target, per clock
set region_limit [dict get {asap7 25 sg13g2 0.150} $kit]
set all_port_pins [port_register_pins]
foreach clock {clk_core clk_axi} {
  set clock_pins [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
  }
  set port_pins {}
  foreach pin $all_port_pins {
    if {[dict exists $clock_pins [get_full_name $pin]]} {
      lappend port_pins $pin
    }
  }
  lassign [summarize $port_pins] port_count port_low port_high port_mean
  report_check $clock.port_registers [expr {$port_count > 0}] \
    [format "%d registers, latency min %.*f max %.*f mean %.*f %s" \
      $port_count $digits $port_low $digits $port_high $digits $port_mean $unit]
  # Report the spare flip-flops apart. They have no timed path until a fix
  # uses them, and their leaves near the root put them at the edge of a
  # lane's range, so they would hide the skew of the lane's own registers.
  set by_region [dict create]
  set spare_pins {}
  foreach pin [dict values $clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match spare_*_flop_* [get_full_name $cell]]} {
      lappend spare_pins $pin
      continue
    }
    dict lappend by_region [region_of $cell] $pin
  }
  if {[llength $spare_pins]} {
    lassign [summarize $spare_pins] count low high mean
    report_check $clock.spare_flops [expr {$count == [llength $spare_pins]}] \
      [format "%d registers, latency min %.*f max %.*f mean %.*f, %+.*f %s from the port registers' mean, not held to the lane skew" \
        $count $digits $low $digits $high $digits $mean $digits [expr {$mean - $port_mean}] $unit]
  }
  foreach region [lsort [dict keys $by_region]] {
    lassign [summarize [dict get $by_region $region]] count low high mean
    set offset [expr {$mean - $port_mean}]
    report_check $clock.region.$region [expr {$count > 0 && abs($offset) <= $region_limit}] \
      [format "%d registers, latency min %.*f max %.*f mean %.*f, %+.*f %s from the port registers' mean, limit %s" \
        $count $digits $low $digits $high $digits $mean $digits $offset $unit $region_limit]
    if {[string match lane_* $region]} {
      report_check $clock.skew.$region [expr {$high - $low <= $limit}] \
        [format "%.*f %s, limit %s" $digits [expr {$high - $low}] $unit $limit]
    }
  }
}

# On SG13G2, report each tap's insertion at the registers below it, and
# hold the trunk's slews to the register clock-pin limit
proc registers_below {inst} {
  set pins {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
      } else {
        lappend pins {*}[registers_below [$load getInst]]
      }
    }
  }
  return $pins
}
if {$kit eq "sg13g2"} {
  set tap_names [lsort -dictionary [lmap inst [$block getInsts] {expr {[regexp {^clk_\w+_tap_\d+$} [$inst getName]] ? [$inst getName] : [continue]}}]]
  set taps [lmap name $tap_names {$block findInst $name}]
  report_check taps [expr {[llength $taps] > 0}] "[llength $taps] taps"
  foreach tap $taps {
    lassign [summarize [registers_below $tap]] count low high mean missing
    report_check [$tap getName].insertion [expr {$count > 0 && !$missing}] \
      [format "%d registers, latency min %.*f max %.*f mean %.*f, skew %.*f %s" \
        $count $digits $low $digits $high $digits $mean $digits [expr {$high - $low}] $unit]
  }
  set worst 0.0
  set worst_pin ""
  set checked 0
  foreach inst [$block getInsts] {
    if {![regexp {^clk_\w+_(trunk_\w+|tap_\d+)$} [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      incr checked
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  set trunk_limit [dict get {asap7 60 sg13g2 0.150} $kit]
  report_check trunk_slew [expr {$checked > 0 && $worst <= $trunk_limit}] \
    [format "%d trunk pins, worst %.*f %s at %s, limit %s %s" $checked $digits $worst $unit $worst_pin $trunk_limit $unit]
}

# Find the clock-path slew limit that the mode's constraints set, if any
set slew_limit ""
foreach file [list constraints/${level}_${mode}.sdc constraints/${level}.sdc] {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_max_transition\s.*-clock_path} $line] && [regexp {\s([0-9.]+)\s} "$line " -> value]} {
      set slew_limit $value
    }
  }
  close $handle
}

# Measure the slew at every pin of the clock network
set worst 0.0
set worst_pin ""
set over 0
set checked 0
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    incr checked
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
      incr over
    }
  }
}
set text [format "%d clock-tree pins, worst %.*f %s at %s" $checked $digits $worst $unit $worst_pin]
if {$slew_limit eq ""} {
  report_check clock_tree_slew [expr {$checked > 0}] "$text, no clock-path limit in the constraints"
} else {
  report_check clock_tree_slew [expr {$checked > 0 && $over == 0}] "$text, $over over the limit of $slew_limit $unit"
}

# Hold the register clock pins to the sign-off clock-pin slew limit, which
# applies at the typical corner, at this corner too
set pin_limit [dict get {asap7 60 sg13g2 0.150} $kit]
set worst 0.0
set worst_pin ""
set over 0
set pins [all_registers -clock_pins]
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $pin_limit} {
    incr over
  }
}
report_check register_clock_pin_slew [expr {[llength $pins] > 0 && $over == 0}] \
  [format "%d register clock pins, worst %.*f %s at %s, %d over %s %s" \
    [llength $pins] $digits $worst $unit $worst_pin $over $pin_limit $unit]

if {$failures} {
  puts "check_clocks: $failures failed items for $label on $database"
  exit 1
}
puts "check_clocks: no failed items for $label on $database"
