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
# Read extracted parasitics where given, else estimate them from placement
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  set_wire_models
  if {$kit eq "asap7"} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
}

# The crossing limit is the in-lane skew target of the timing budget, so
# that a crossing path sees no more skew than a path inside a lane.
set limit [dict get {asap7 25 sg13g2 0.100} $kit]
set unit [dict get {asap7 ps sg13g2 ns} $kit]
set digits [dict get {asap7 1 sg13g2 3} $kit]
set failures 0
set label "$level $corner $mode"

proc report_check {name passed detail} {
  global failures label
  if {$passed} {
    puts "PASS  $label $name: $detail"
  } else {
    puts "FAIL  $label $name: $detail"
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
  if {$missing} {
    append text ", $missing registers without a rising clock edge"
  }
  report_check "$clock insertion" [expr {$count > 0}] $text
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
report_check "crossing balance" [expr {$core_count > 0 && $axi_count > 0 && abs($difference) <= $limit}] \
  [format "clk_core mean %.*f at %d registers, clk_axi mean %.*f at %d registers, difference %.*f %s, limit %s" \
    $digits $core_mean $core_count $digits $axi_mean $axi_count $digits $difference $unit $limit]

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
  report_check "clock-tree slew" [expr {$checked > 0}] "$text, no clock-path limit in the constraints"
} else {
  report_check "clock-tree slew" [expr {$checked > 0 && $over == 0}] "$text, $over over the limit of $slew_limit $unit"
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
report_check "register clock-pin slew" [expr {[llength $pins] > 0 && $over == 0}] \
  [format "%d register clock pins, worst %.*f %s at %s, %d over %s %s" \
    [llength $pins] $digits $worst $unit $worst_pin $over $pin_limit $unit]

if {$failures} {
  puts "check_clocks: $failures checks failed for $label on $database"
  exit 1
}
puts "check_clocks: all checks passed for $label on $database"
