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

# Place globally, driven by timing
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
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
