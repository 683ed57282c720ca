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

# Set the serpentine's column width from the core area per flip-flop, so that a
# column holds a few flip-flops side by side.
set core [$block getCoreArea]
set flop_count [expr {[llength [dict get $domains clk_core]] + [llength [dict get $domains clk_axi]]}]
set column_width [expr {int(1.5 * sqrt(double([$core dx]) * [$core dy] / $flop_count))}]
puts [format "Serpentine columns %.2f um wide over %d scan flip-flops" [expr {double($column_width) / $dbu}] $flop_count]

# Order each domain west to east in columns, running north and south in turn.
# The sorts run from the last key to the first, because lsort is stable.
proc serpentine_order {flops x_origin column_width} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {($x - $x_origin) / $column_width}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $x $inst]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 3}]
}

# Cut each domain into chains whose lengths differ by at most one
set chain_plan {clk_core {0 15} clk_axi {15 1}}
set chains {}
dict for {domain plan} $chain_plan {
  lassign $plan first_chain count
  set ordered [serpentine_order [dict get $domains $domain] [$core xMin] $column_width]
  set total [llength $ordered]
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set length [expr {$total / $count + ($i < $total % $count ? 1 : 0)}]
    dict set chains [expr {$first_chain + $i}] [list $domain [lrange $ordered $start [expr {$start + $length - 1}]]]
    incr start $length
  }
}

# Keep each synchronizer's first stage off a chain end, because the crossing
# check fails a chain that ends on it
set synchronizer_first {u_reset_*.u_retime.first*}
set moved 0
dict for {index chain} $chains {
  lassign $chain domain flops
  if {[string match $synchronizer_first [[lindex $flops end] getName]]} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
    dict set chains $index [list $domain $flops]
    incr moved
  }
}
puts "Moved $moved synchronizer first stages off a chain end"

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
  puts [format "Chain %2d  %-8s %5d flip-flops  first %s  last %s" $index $domain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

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
repair_design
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
