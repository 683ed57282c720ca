# Scan chain stitching

source flow/open.tcl
read_db $out/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the clock port behind a net, through clock gates and buffers
proc clock_source {net} {
  global clock_sources
  set name [$net getName]
  if {[dict exists $clock_sources $name]} {
    return [dict get $clock_sources $name]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict set clock_sources $name [$bterm getName]
      return [$bterm getName]
    }
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "clock net $name has no driver"
  }
  set inputs {}
  set clock_inputs {}
  foreach iterm [[$driver getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend inputs $iterm
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend clock_inputs $iterm
    }
  }
  if {[llength $clock_inputs] == 1} {
    set source [clock_source [[lindex $clock_inputs 0] getNet]]
  } elseif {[llength $inputs] == 1} {
    set source [clock_source [[lindex $inputs 0] getNet]]
  } else {
    error "cannot trace clock net $name through [[$driver getInst] getName]"
  }
  dict set clock_sources $name $source
  return $source
}

# Sort the scan flip-flops by clock domain
set clock_sources [dict create]
set domains [dict create clk_core {} clk_axi {}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst findITerm $scan_input_pin] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set domain [clock_source $clock_net]
  if {![dict exists $domains $domain]} {
    error "scan flip-flop [$inst getName] is clocked from $domain"
  }
  set box [$inst getBBox]
  dict lappend domains $domain [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order items west to east in columns, running north and south in turn.
# The sorts run from the last key to the first, because lsort is stable.
proc serpentine_order {items x_origin column_width} {
  set keyed {}
  foreach item $items {
    lassign $item key x y
    set column [expr {($x - $x_origin) / $column_width}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $x $key]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 3}]
}

# Order one clock group in columns set from its own area per flip-flop. A
# gate's flip-flops lie among other groups', so columns as narrow as the
# die's would cross the group many times.
proc group_order {flops} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - $x_min + 1) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1)}]
  set width [expr {max(1, int(1.5 * sqrt($area / [llength $flops])))}]
  return [serpentine_order $flops $x_min $width]
}

# Take the chain end nearest to a scan port off the list of free ends
proc take_nearest_end {ends_name port} {
  upvar $ends_name ends
  set pin [$port getBBox]
  set port_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set port_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best 0
  set best_distance ""
  foreach end $ends {
    lassign $end inst x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $end
      set best_distance $distance
    }
  }
  set ends [lsearch -all -inline -not -exact $ends $best]
  return $best
}

# Cut a group larger than any bank entry's, such as a lane's pipeline or a
# domain's ungated flip-flops, into windows one chain's share of the die
# wide. The tree splits such a group into leaf clusters by location, so
# walking it whole would cross the die with no branch shared.
set core [$block getCoreArea]
set bank_limit 128
set window_width [expr {[$core dx] / 16}]

# Take each chain's ends from the westmost flip-flops next to the scan
# ports, because they count among the port registers whose clock arrival
# sign-off bounds. Order the rest by clock gate, so that neighbours share a
# branch of the tree and need no hold buffers in shift. Each chain runs out
# to its slice of the die and back.
# Leave each synchronizer's first stage off the chain ends, because the
# crossing check fails a chain that ends on it.
set synchronizer_first {u_reset_*.u_retime.first*}
set chain_plan {clk_core {0 15} clk_axi {15 1}}
set chains {}
dict for {domain plan} $chain_plan {
  lassign $plan first_chain count

  # Pick two ends per chain from the west
  set ends {}
  set body {}
  foreach flop [lsort -integer -index 1 [dict get $domains $domain]] {
    set inst [lindex $flop 0]
    if {[llength $ends] < 2 * $count && ![string match $synchronizer_first [$inst getName]]} {
      lappend ends $flop
    } else {
      lappend body $flop
    }
  }
  set reach [expr {[tcl::mathfunc::max {*}[lmap end $ends {lindex $end 1}]] - [$core xMin]}]
  puts [format "%s: %d chain ends within %.2f um of the west edge" $domain [llength $ends] [expr {double($reach) / $dbu}]]

  # Group the rest by the net on their clock pin
  set groups [dict create]
  foreach flop $body {
    dict lappend groups [[[[lindex $flop 0] findITerm CLK] getNet] getName] $flop
  }
  foreach group [dict keys $groups] {
    set members [dict get $groups $group]
    if {[llength $members] <= $bank_limit} {
      continue
    }
    dict unset groups $group
    foreach flop $members {
      dict lappend groups "$group [expr {([lindex $flop 1] - [$core xMin]) / $window_width}]" $flop
    }
  }

  # Order the groups by centroid in columns a few groups wide, then each
  # group's flip-flops
  set centroids {}
  dict for {group members} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 2}]] / [llength $members]}]
    lappend centroids [list $group $x $y]
  }
  set group_column_width [expr {int(1.5 * sqrt(double([$core dx]) * [$core dy] / [dict size $groups]))}]
  set ordered {}
  foreach group [serpentine_order $centroids [$core xMin] $group_column_width] {
    lappend ordered {*}[group_order [dict get $groups $group]]
  }
  puts [format "%s: %d clock groups in columns %.2f um wide" $domain [dict size $groups] \
    [expr {double($group_column_width) / $dbu}]]

  # Cut the order into chains whose lengths differ by at most one, and
  # close each chain with the free ends nearest to its ports
  set total [llength [dict get $domains $domain]]
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set index [expr {$first_chain + $i}]
    set length [expr {$total / $count + ($i < $total % $count ? 1 : 0) - 2}]
    set first [take_nearest_end ends [$block findBTerm "scan_in\[$index\]"]]
    set last [take_nearest_end ends [$block findBTerm "scan_out\[$index\]"]]
    set flops [concat [list [lindex $first 0]] [lrange $ordered $start [expr {$start + $length - 1}]] [list [lindex $last 0]]]
    dict set chains $index [list $domain $flops]
    incr start $length
  }
}

# Estimate a chain's scan wire from port to port
proc scan_wire {block index flops} {
  set points {}
  foreach item [list [$block findBTerm "scan_in\[$index\]"] {*}$flops [$block findBTerm "scan_out\[$index\]"]] {
    set box [$item getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    incr length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

# Find the buffer that passes a tie cell's constant to a port
proc tied_port_buffer {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set buffer [$iterm getInst]
    foreach input [$buffer getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      foreach source [[$input getNet] getITerms] {
        if {[$source isOutputSignal] && [string match -nocase *tie* [[[$source getInst] getMaster] getName]]} {
          return $input
        }
      }
    }
  }
  error "[$net getName] is not driven through a buffer from a tie cell"
}

# Stitch each chain from its scan input port to its scan output port
set total_wire 0
dict for {index chain} $chains {
  lassign $chain domain flops
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $flops {
    set scan_input [$inst findITerm $scan_input_pin]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm $scan_output_pin]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $previous
    }
  }

  # Drive the output port's buffer from the chain in place of the tie cell
  set buffer_input [tied_port_buffer [[$block findBTerm "scan_out\[$index\]"] getNet]]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  if {[llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    puts "Removing tie cell [$tie getName], which drove only scan outputs"
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  set wire [scan_wire $block $index $flops]
  incr total_wire $wire
  puts [format "Chain %2d  %-8s %5d flip-flops  ends at %.1f and %.1f um  wire %.0f um  first %s  last %s" \
    $index $domain [llength $flops] \
    [expr {double([[[lindex $flops 0] getBBox] xMin] - [$core xMin]) / $dbu}] \
    [expr {double([[[lindex $flops end] getBBox] xMin] - [$core xMin]) / $dbu}] \
    [expr {double($wire) / $dbu}] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
puts [format "Scan wire estimate %.0f um over all chains" [expr {double($total_wire) / $dbu}]]

# Write the chain list for the flush check
set listing [open $out/5_stitch.chains w]
puts $listing "# chain domain length first last"
dict for {index chain} $chains {
  lassign $chain domain flops
  puts $listing "$index $domain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
}
close $listing

# Read the constraints for repair
read_sdc constraints/${level}_func.sdc
set_wire_models
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $resizer_dont_use

# Buffer the long scan port nets, and repair the setup paths that the added
# scan input loads slowed. Scan enable and scan mode are freed from their
# case analysis here, because the repair leaves a constant net unbuffered
# and scan enable reaches every flip-flop.
unset_case_analysis [get_ports {scan_en scan_mode}]

# Put a buffer on every data port, so that the block's edge shows a known
# cell and not a flip-flop or a logic gate
buffer_ports -buffer_cell $buffer_cell

estimate_parasitics -placement
repair_wires
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_timing -setup -repair_tns 10
join_columns $block

# Pull each column cell that straddles its fence inside it. The legalizer
# otherwise cannot place that column, and without locked cells it places the
# whole column again.
set pulled 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [$inst getGroup] eq "NULL"} {
    continue
  }
  set fence [lindex [[[$inst getGroup] getRegion] getBoundaries] 0]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set inside_x [expr {max([$fence xMin], min($x, [$fence xMax] - [$box getDX]))}]
  set inside_y [expr {max([$fence yMin], min($y, [$fence yMax] - [$box getDY]))}]
  if {$inside_x != $x || $inside_y != $y} {
    $inst setLocation $inside_x $inside_y
    incr pulled
  }
}
puts "Pulled $pulled cells inside their fences"

# Legalize the added and resized cells
legalize $block
check_placement -verbose
global_connect
check_supplies $block

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

write_db $out/5_stitch.odb
write_verilog $out/5_stitch.v
