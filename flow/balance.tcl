# Post-route clock balance

source flow/open.tcl
source flow/post_route.tcl

# Load the fast corner beside the slow one
foreach lib $fast_libs {
  read_liberty $lib
}
define_scene slow -mode default -liberty $slow_libs
define_scene fast -mode default -liberty $fast_libs

read_db $out/8_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1

# Pick the balance's limits and cells by kit
# The window is part of the in-lane skew target, so that routing the new
# buffers and the fast corner keep some of it. A step is the slow delay of
# one branch buffer on extracted wires.
switch $kit {
  asap7 {
    set window 20
    set step 24
    set branch_cell BUFx4_ASAP7_75t_L
    set max_fanout 32
    set move_distance [ord::microns_to_dbu 20]
    set buffer_pattern {^BUFx(\d+f?)_ASAP7_75t_(\w+)$}
    set buffer_format BUFx%s_ASAP7_75t_%s
    set buffer_sizes {4 6f 8 12 16f}
  }
  sg13g2 {
    set window 0.080
    set step 0.120
    set branch_cell sg13g2_buf_8
    set max_fanout 8
    set move_distance [ord::microns_to_dbu 100]
    set buffer_pattern {^sg13g2_buf_(\d+)()$}
    set buffer_format sg13g2_buf_%s%s
    set buffer_sizes {4 8 16}
  }
}
set half_window [expr {$window / 2.0}]
set balance_rounds 6

# Name the lane that holds a cell, from the fence whose box holds its
# center, as the clock check does, or nothing outside the lanes
set lanes {}
foreach group [$block getGroups] {
  if {[string match lane_* [$group getName]]} {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    lappend lanes [list [$group getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc lane_of {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach lane $::lanes {
    lassign $lane name x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      return $name
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

# Drive strength from a cell's name, such as BUFx8 or sg13g2_buf_8
proc drive {inst} {
  if {[regexp {(?:x|_)(\d+)(?:f)?(?:_ASAP7_75t_[A-Z]+)?$} [[$inst getMaster] getName] -> strength]} {
    return $strength
  }
  return 1
}

proc fanout {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

# Walk a clock tree from a net down, and record for each net the register
# clock pins that it drives, its child nets and every register below it
proc walk_tree {net clock} {
  set name [$net getName]
  set ::net_of($name) $net
  set ::registers_of($name) {}
  set ::children_of($name) {}
  set below {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [pin_name $iterm]
    if {[get_property [get_pins $pin] is_register_clock]} {
      lappend ::registers_of($name) $iterm
      lappend below $pin
      set ::iterm_of($pin) $iterm
      set ::clock_of($pin) $clock
      set ::lane_of_pin($pin) [lane_of [$iterm getInst]]
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set child [$output getNet]
        lappend ::children_of($name) $child
        set ::driver_of([$child getName]) [$iterm getInst]
        lappend below {*}[walk_tree $child $clock]
      }
    }
  }
  set ::below($name) $below
  return $below
}

proc walk_trees {} {
  foreach array {net_of registers_of children_of below iterm_of clock_of lane_of_pin driver_of} {
    array unset ::$array
  }
  foreach clock {clk_core clk_axi} {
    walk_tree [[$::block findBTerm $clock] getNet] $clock
  }
}

# Late arrival of each register clock pin at each corner. With both scenes
# loaded the late arrival is the slow scene's and the early one the fast
# scene's.
proc clock_arrivals {} {
  set arrivals {}
  foreach pin [array names ::iterm_of] {
    set sta_pin [get_pins $pin]
    set late [get_property $sta_pin arrival_max_rise]
    set early [get_property $sta_pin arrival_min_rise]
    if {[string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e6} {
      dict set arrivals $pin [list $late $early]
    }
  }
  return $arrivals
}

# Arrival range of pins at one corner, 0 slow and 1 fast
proc span {pins corner} {
  set values [lmap pin $pins {expr {[dict exists $::predicted $pin] ? [lindex [dict get $::predicted $pin] $corner] : [continue]}}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc lane_pins {clock lane} {
  set pins {}
  foreach pin [array names ::iterm_of] {
    if {$::clock_of($pin) eq $clock && $::lane_of_pin($pin) eq $lane && [dict exists $::predicted $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Centre of the window that leaves the fewest of a lane's slow arrivals
# out of it
proc window_center {pins} {
  set values [lsort -real [lmap pin $pins {lindex [dict get $::predicted $pin] 0}]]
  set best ""
  for {set center [lindex $values 0]} {$center <= [lindex $values end]} {set center [expr {$center + $::window / 40.0}]} {
    set outside 0
    foreach value $values {
      if {abs($value - $center) > $::half_window} {
        incr outside
      }
    }
    if {$best eq "" || $outside < $best} {
      set best $outside
      set best_center $center
    }
  }
  return $best_center
}

# Buffers that drive only the registers below a net: its driver and the
# single-fanout chain above and below it. Only a buffer that drives one
# load is taken, and only where the cell above drives at least as strongly,
# so that no net gains loads. Removing the leaf buffers that drive
# registers put 194 ASAP7 register clock pins over the slew limit in the
# first trial.
proc exclusive_buffers {net} {
  set found {}
  set name [$net getName]
  while {[info exists ::driver_of($name)]} {
    set driver $::driver_of($name)
    if {![is_buffer $driver]} {
      break
    }
    set input [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    if {[llength [$input getBTerms]] || [fanout $input] - 1 + [fanout $::net_of($name)] > $::max_fanout} {
      break
    }
    set above [expr {[info exists ::driver_of([$input getName])] ? $::driver_of([$input getName]) : ""}]
    if {$above ne "" && [drive $above] >= [drive $driver] && [fanout $::net_of($name)] == 1} {
      lappend found $driver
    }
    if {[fanout $input] > 1} {
      break
    }
    set name [$input getName]
  }
  set name [$net getName]
  while {[llength $::children_of($name)] == 1 && ![llength $::registers_of($name)]} {
    set child [lindex $::children_of($name) 0]
    set driver $::driver_of([$child getName])
    if {![is_buffer $driver]} {
      break
    }
    if {([info exists ::driver_of($name)] && [drive $::driver_of($name)] >= [drive $driver]) && [fanout $child] == 1} {
      lappend found $driver
    }
    set name [$child getName]
  }

  # Keep this stage's own buffers, and take the tree stage's branch delay
  # buffers first
  set found [lmap inst $found {expr {[string match clock_balance_* [$inst getName]] ? [continue] : $inst}}]
  set delays [lmap inst $found {expr {[string match *_delay_* [$inst getName]] ? $inst : [continue]}}]
  return [concat $delays [lmap inst $found {expr {$inst in $delays ? [continue] : $inst}}]]
}

# Slow delay of a cell from its input to its output
proc cell_delay {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
    } elseif {[$iterm isOutputSignal]} {
      set output [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
    }
  }
  return [expr {$output - $input}]
}

# The next buffer size in a direction, down (slower) or up (faster), or
# nothing. A size is changed only one way, so that rounds do not undo each
# other.
proc next_size {inst direction} {
  set name [$inst getName]
  if {[dict exists $::resized $name] && [dict get $::resized $name] != $direction} {
    return ""
  }
  if {![regexp $::buffer_pattern [[$inst getMaster] getName] -> size flavour]} {
    return ""
  }

  # Keep the drive of a buffer that drives registers, for their clock-pin slew
  set output [[lindex [buffer_pins $inst] 1] getNet]
  if {$direction < 0 && [info exists ::registers_of([$output getName])] && [llength $::registers_of([$output getName])]} {
    return ""
  }
  set index [expr {[lsearch -exact $::buffer_sizes $size] + $direction}]
  if {$index < 0 || $index >= [llength $::buffer_sizes] || [lsearch -exact $::buffer_sizes $size] < 0} {
    return ""
  }
  return [format $::buffer_format [lindex $::buffer_sizes $index] $flavour]
}

# Whole steps that bring a span into the window, or nothing
proc steps_into_window {low high target} {
  set steps [expr {round(($target - ($low + $high) / 2.0) / $::step)}]
  if {$steps > 0 && $low + $steps * $::step >= $target - $::half_window && $high + $steps * $::step <= $target + $::half_window} {
    return $steps
  }
  return 0
}

# Plan the edits below a net, top down: delay a branch that is early as a
# whole, remove buffers from one that is late as a whole, size its driver
# down where a whole buffer is too much, and look further down where a
# branch spans more than the window
proc plan_net {net} {
  set name [$net getName]
  set pins [lmap pin $::below($name) {expr {[dict exists $::predicted $pin] ? $pin : [continue]}}]
  if {![llength $pins]} {
    return
  }
  # Take a branch of up to 200 registers as a lane's where nine in ten of
  # them lie in that lane. The few others, such as port registers at a
  # lane's edge, move with it, which changes their region's mean arrival by
  # little.
  set counts [dict create]
  foreach pin $pins {
    dict incr counts [list $::clock_of($pin) $::lane_of_pin($pin)]
  }
  set key [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  if {[dict exists $::targets $key] && [dict get $counts $key] >= 0.9 * [llength $pins] && [llength $pins] <= 200} {
    set target [dict get $::targets $key]
    set pins [lmap pin $pins {expr {[list $::clock_of($pin) $::lane_of_pin($pin)] eq $key ? $pin : [continue]}}]
    lassign [span $pins 0] low high
    if {$low >= $target - $::half_window && $high <= $target + $::half_window} {
      return
    }
    if {$high - $low <= $::window} {
      if {$low < $target - $::half_window} {
        set steps [steps_into_window $low $high $target]
        if {$steps > 0 && [info exists ::driver_of($name)]} {
          lappend ::edits [list delay $net $steps]
        } elseif {$high >= $target || ![plan_resize $name -1 $pins]} {
          foreach child $::children_of($name) {
            plan_net $child
          }
        }
        return
      }

      # Remove buffers while each removal brings the branch nearer the
      # target, and only where the branch then lies in the window
      set middle [expr {($low + $high) / 2.0}]
      set saved 0.0
      set chosen {}
      foreach inst [exclusive_buffers $net] {
        set delay [cell_delay $inst]
        if {abs($middle - $saved - $delay - $target) >= abs($middle - $saved - $target)} {
          break
        }
        set saved [expr {$saved + $delay}]
        lappend chosen $inst
      }
      if {[llength $chosen] && $low - $saved >= $target - $::half_window - $::window / 4.0} {
        foreach inst $chosen {
          lappend ::edits [list remove $inst]
        }
        return
      }
    }
  }
  foreach child $::children_of($name) {
    plan_net $child
  }
  plan_registers $net
}

# Plan a size step down of a branch's driver where it is a buffer and the
# branch is a little early. No buffer is sized up, because in the first
# SG13G2 trial the larger inputs slowed the neighbouring branches and took
# 5,320 um2.
proc plan_resize {name direction pins} {
  if {![info exists ::driver_of($name)]} {
    return 0
  }
  set driver $::driver_of($name)
  set master [next_size $driver $direction]
  if {$master eq ""} {
    return 0
  }
  lappend ::edits [list resize $driver $master $direction]
  return 1
}

# The cell that gates a net's clock: the first driver above it that is
# not a buffer, or the clock port. A register may move only between nets
# of one gate, so that it keeps its enable.
proc gate_of {name} {
  while {[info exists ::driver_of($name)]} {
    set driver $::driver_of($name)
    if {![is_buffer $driver]} {
      return [$driver getName]
    }
    set name [[[lindex [buffer_pins $driver] 0] getNet] getName]
  }
  return $name
}

# Describe each net that drives registers: its gate, its lane, the mean
# slow arrival of its registers, its driver's place and its fanout
proc leaf_nets {} {
  set leaves {}
  foreach name [array names ::registers_of] {
    set pins [lmap iterm $::registers_of($name) {expr {[dict exists $::predicted [pin_name $iterm]] ? [pin_name $iterm] : [continue]}}]
    if {![llength $pins] || ![info exists ::driver_of($name)]} {
      continue
    }
    set lanes [lsort -unique [lmap pin $pins {list $::clock_of($pin) $::lane_of_pin($pin)}]]
    if {[llength $lanes] != 1} {
      continue
    }
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [lindex [dict get $::predicted $pin] 0]}]
    }
    lassign [$::driver_of($name) getLocation] x y
    dict set leaves $name [list [gate_of $name] [lindex $lanes 0] [expr {$sum / [llength $pins]}] $x $y [fanout $::net_of($name)]]
  }
  return $leaves
}

# Plan the registers of a net that no edit of the whole branch fits. Each
# register out of the window moves to the nearest net of its gate and lane
# whose registers arrive near the target, which adds no cell. An early
# register with no such net nearby gets buffers of its own.
proc plan_registers {net} {
  set name [$net getName]
  set early {}
  foreach iterm $::registers_of($name) {
    set pin [pin_name $iterm]
    set key [list $::clock_of($pin) $::lane_of_pin($pin)]
    if {![dict exists $::targets $key] || ![dict exists $::predicted $pin]} {
      continue
    }
    set target [dict get $::targets $key]
    set arrival [lindex [dict get $::predicted $pin] 0]
    if {abs($arrival - $target) <= $::half_window} {
      continue
    }

    # Find the nearest net to move to
    set gate [gate_of $name]
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    dict for {leaf values} $::leaves {
      lassign $values leaf_gate leaf_key mean leaf_x leaf_y count
      if {$leaf eq $name || $leaf_gate ne $gate || $leaf_key ne $key || abs($mean - $target) > $::half_window / 2.0 ||
          $count >= $::max_fanout} {
        continue
      }
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance <= $::move_distance && ($nearest eq "" || $distance < $nearest_distance)} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    if {$nearest ne ""} {
      lappend ::edits [list move $iterm $::net_of($nearest)]
      dict set ::leaves $nearest [lreplace [dict get $::leaves $nearest] 5 5 [expr {[lindex [dict get $::leaves $nearest] 5] + 1}]]
      continue
    }
    if {$arrival < $target} {
      set steps [steps_into_window $arrival $arrival $target]
      if {$steps > 0} {
        dict lappend early $steps $iterm
      }
    }
  }
  dict for {steps iterms} $early {
    lappend ::edits [list delay_pins $iterms $steps]
  }
}

# Put a new buffer in front of some loads of a net
proc add_buffer {net loads cell location} {
  set name clock_balance_$::inserted
  incr ::inserted
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  lassign [buffer_pins $buffer] input_pin output_pin
  $input_pin connect $net
  $output_pin connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $output
}

proc buffer_pins {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  return [list $input $output]
}

# Apply the planned edits and count the cells added and removed. Every
# edit is made by hand in the database, because the resizer's own
# insert_buffer and replace_cell stopped the estimator after the first
# round (EST-0104).
proc apply_edits {edits} {
  foreach edit $edits {
    switch [lindex $edit 0] {
      resize {
        lassign $edit - inst master direction
        $inst swapMaster [[ord::get_db] findMaster $master]
        dict set ::resized [$inst getName] $direction
      }
      delay {
        lassign $edit - net count
        set driver $::driver_of([$net getName])
        set cell [expr {[is_buffer $driver] ? [[$driver getMaster] getName] : $::branch_cell}]
        set location [$driver getLocation]
        for {set i 0} {$i < $count} {incr i} {
          set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
          set net [add_buffer $net $loads $cell $location]
        }
      }
      delay_pins {
        lassign $edit - iterms count
        set x 0
        set y 0
        foreach iterm $iterms {
          lassign [[$iterm getInst] getLocation] load_x load_y
          incr x $load_x
          incr y $load_y
        }
        set location [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
        set net [[lindex $iterms 0] getNet]
        set driver $::driver_of([$net getName])
        set cell [expr {[is_buffer $driver] ? [[$driver getMaster] getName] : $::branch_cell}]
        for {set i 0} {$i < $count} {incr i} {
          set net [add_buffer $net $iterms $cell $location]
        }
      }
    }
  }

  # Move registers to their new nets
  foreach edit $edits {
    if {[lindex $edit 0] eq "move"} {
      lassign $edit - iterm net
      $iterm disconnect
      $iterm connect $net
      incr ::moved
    }
  }

  # Remove buffers, moving their loads to their input nets. remove_buffers
  # merges the two nets' global routes under incremental routing, and
  # stopped there on the routed database (GRT-0703). The emptied nets are
  # destroyed after the last estimate, because destroying them between
  # estimates left the estimator inconsistent (EST-0104).
  foreach edit $edits {
    if {[lindex $edit 0] ne "remove"} {
      continue
    }
    set inst [lindex $edit 1]
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    lappend ::removed [[$inst getMaster] getName]
    lappend ::emptied $output
    odb::dbInst_destroy $inst
  }
}

# Report the slow and fast spans of each lane's clock arrivals
proc lane_spans {title} {
  set lines [list $title]
  dict for {key target} $::targets {
    lassign $key clock lane
    set pins [lane_pins $clock $lane]
    lassign [span $pins 0] slow_low slow_high
    lassign [span $pins 1] fast_low fast_high
    lappend lines [format "  %s %s %d registers, slow %.4g to %.4g (skew %.4g), fast %.4g to %.4g (skew %.4g), target %.4g" \
      $clock $lane [llength $pins] $slow_low $slow_high [expr {$slow_high - $slow_low}] \
      $fast_low $fast_high [expr {$fast_high - $fast_low}] $target]
  }
  return [join $lines "\n"]
}

proc arrivals_differ {a b} {
  set result {}
  dict for {pin values} $a {
    lassign $values slow fast
    if {[dict exists $b $pin]} {
      lassign [dict get $b $pin] slow_b fast_b
      dict set result $pin [list [expr {$slow - $slow_b}] [expr {$fast - $fast_b}]]
    }
  }
  return $result
}

# Report before the balance
set start [clock seconds]
extract balance_before $out/8_route.odb
set figures [measure]
set summaries [list [eco_summary "Timing on extracted parasitics, before the balance" $figures]]
walk_trees
set measured [clock_arrivals]
set predicted $measured

# Fix each lane's target before the first round
set targets [dict create]
foreach clock {clk_core clk_axi} {
  foreach lane [lmap lane $lanes {lindex $lane 0}] {
    set pins [lane_pins $clock $lane]
    if {[llength $pins]} {
      dict set targets [list $clock $lane] [window_center $pins]
    }
  }
}
lappend summaries [lane_spans "Clock arrivals in the lanes on extracted parasitics, before the balance"]
puts [join $summaries "\n\n"]

# Estimate the edits' effect as the change in placement estimates, added to
# the extracted arrivals. The estimate alone misses single branches by more
# than the window, but its change with an edit followed the extraction
# within 4 ps at the ASAP7 lanes' extremes.
set_wire_models
if {$kit eq "asap7"} {
  foreach scene [sta::scenes] {
    set_wire_rc -clock -layer M5 -corner $scene
  }
}
estimate_parasitics -placement
set estimated_before [clock_arrivals]

# Balance in rounds on the estimated change, against the fixed targets
lassign [keep_layout $block] placed pins_before
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -start_incremental
set inserted 0
set removed {}
set emptied {}
set resized [dict create]
set moved 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set edits {}
  set leaves [leaf_nets]
  foreach clock {clk_core clk_axi} {
    plan_net [[$block findBTerm $clock] getNet]
  }
  set counts [dict create delay 0 delay_pins 0 remove 0 resize 0 move 0]
  foreach edit $edits {
    dict incr counts [lindex $edit 0]
  }
  puts "Balance round $round: [dict get $counts delay] branches to delay, [dict get $counts delay_pins] register groups to delay,\
        [dict get $counts remove] buffers to remove, [dict get $counts resize] buffers to resize, [dict get $counts move] registers to move"
  if {![llength $edits]} {
    break
  }
  apply_edits $edits
  estimate_parasitics -placement
  walk_trees
  set change [arrivals_differ [clock_arrivals] $estimated_before]
  set predicted {}
  dict for {pin values} $change {
    lassign $values slow_change fast_change
    lassign [dict get $measured $pin] slow fast
    dict set predicted $pin [list [expr {$slow + $slow_change}] [expr {$fast + $fast_change}]]
  }
  puts [lane_spans "Predicted clock arrivals in the lanes after round $round"]
}
lappend summaries [lane_spans "Predicted clock arrivals in the lanes after the balance"]

# Count the cells and area added and removed
set added_area 0.0
set removed_area 0.0
set added [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $placed [$inst getName]]} {
    set master [$inst getMaster]
    dict incr added [$master getName]
    set added_area [expr {$added_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set removed_counts [dict create]
foreach name $removed {
  dict incr removed_counts $name
  set master [[ord::get_db] findMaster $name]
  set removed_area [expr {$removed_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set resized_area 0.0
set resized_count 0
dict for {name direction} $resized {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![dict exists $placed $name]} {
    continue
  }
  set old [[ord::get_db] findMaster [lindex [dict get $placed $name] 0]]
  set new [$inst getMaster]
  set resized_area [expr {$resized_area + [ord::dbu_to_microns [$new getWidth]] * [ord::dbu_to_microns [$new getHeight]]
                          - [ord::dbu_to_microns [$old getWidth]] * [ord::dbu_to_microns [$old getHeight]]}]
  incr resized_count
}
set cells_line [format "Cells added %d (%.2f um2): %s\nCells removed %d (%.2f um2): %s\nCells resized %d (%+.2f um2)\nRegisters moved to another net of their gate %d" \
  [tcl::mathop::+ 0 {*}[dict values $added]] $added_area $added \
  [llength $removed] $removed_area $removed_counts $resized_count $resized_area $moved]
lappend summaries $cells_line
puts $cells_line

# Legalize the new buffers and route the changed nets again
foreach net $emptied {
  odb::dbNet_destroy $net
}
legalize_changed $block $placed
set end_iteration [dict get {asap7 8 sg13g2 20} $kit]
lassign [route_changed $block $pins_before $out/balance_drc.rpt $end_iteration] changed violations
write_db $out/8_balance.odb

# Report after the balance, on a new extraction
extract balance_after $out/8_balance.odb
set figures [measure]
set measured [clock_arrivals]
set predicted $measured
lappend summaries [eco_summary "Timing on extracted parasitics, after the balance" $figures]
lappend summaries "  nets routed again $changed\n  router violations $violations"
lappend summaries [lane_spans "Clock arrivals in the lanes on extracted parasitics, after the balance"]
lappend summaries "Balance took [expr {[clock seconds] - $start}] s"
puts [join [lrange $summaries end-3 end] "\n\n"]
set report [open $out/balance.rpt w]
puts $report "[join $summaries "\n\n"]\n"
close $report
report_paths $out/balance_paths.rpt
