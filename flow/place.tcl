# Placement

source flow/open.tcl
read_db $out/3_pdn.odb
set block [ord::get_db_block]

# Read the constraints. A warning while reading them, such as a name that
# matches nothing, stops the flow.
rename sta::sta_warn sta::sta_warn_plain
proc sta::sta_warn {id message} {
  error "constraint warning STA-$id: $message"
}
read_sdc constraints/${level}_func.sdc
rename sta::sta_warn ""
rename sta::sta_warn_plain sta::sta_warn

# Stop on an unconstrained endpoint or any other gap in the constraints.
# check_setup returns 1 when it finds nothing.
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  error "check_setup found unconstrained or unclocked logic"
}

# Set the wire models and routing layers
source $rc_settings
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $resizer_dont_use

# Place globally, driven by timing. The placer's own buffers are dropped,
# because they would join no column.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -pad_left 1 -pad_right 1

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Remove the chains of one-load buffers that repair_timing strings on a
# path it cannot fix, keeping the last buffer of each chain
proc remove_buffer_chains {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set loads [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
        lappend names [$inst getName]
      }
    }
  }
  puts "Removing [llength $names] chained buffers"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
}

# Repair setup on the worst paths, then legalize and repair again what
# legalization moved
foreach round {placed legalized} {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 10
  remove_buffer_chains $block
  join_columns $block
  detailed_placement -max_displacement {100 20}
}
optimize_mirroring
check_placement -verbose

# Connect the repair buffers to the supplies
global_connect
check_supplies $block

# Report timing at the slow corner
estimate_parasitics -placement
set report $out/place_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 >> $report
report_design_area >> $report
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

write_db $out/4_place.odb
