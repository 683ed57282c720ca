# Global routing

source flow/open.tcl

# Load the fast corner beside the slow one for hold
foreach lib $fast_libs {
  read_liberty $lib
}
define_scene slow -mode default -liberty $slow_libs
define_scene fast -mode default -liberty $fast_libs

read_db $out/6_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
source $rc_settings

# Set the routing layers and their capacity
# On SG13G2, Metal2 and Metal3 keep most of their tracks free, because a
# crowded Metal2 slows detailed routing far more than it eases global routing.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
switch $kit {
  asap7 {
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
  }
  sg13g2 {
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
  }
}

# Route globally, keeping the result even where it overflows, so that the
# overflow can be judged. Twenty rounds of rerouting bound the run time,
# because each round on ASAP7 takes about 30 s.
file delete $out/groute_congestion.rpt
set start [clock seconds]
global_route -congestion_iterations 20 -allow_congestion -verbose \
  -congestion_report_file $out/groute_congestion.rpt
puts "Global routing took [expr {[clock seconds] - $start}] s"

# Count the congested cells that the router reports
set congested 0
if {[file exists $out/groute_congestion.rpt]} {
  set handle [open $out/groute_congestion.rpt]
  set congested [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
puts "Congested cells reported: $congested"

# Repair antennas with diodes on SG13G2. ASAP7 has no antenna rules. The
# fences are lifted meanwhile, because the repair's own legalization of the
# diodes fails inside them (DPL-0036), and put back after.
if {$kit eq "sg13g2"} {
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    set box [lindex [$region getBoundaries] 0]
    lappend fences [list [$group getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$group getInsts]]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  repair_antennas sg13g2_antennanp -iterations 3
  foreach fence $fences {
    lassign $fence name x_min y_min x_max y_max members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x_min $y_min $x_max $y_max
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
      set box [$inst getBBox]
      if {[$box xMin] >= $x_min && [$box xMax] <= $x_max && [$box yMin] >= $y_min && [$box yMax] <= $y_max} {
        $group addInst $inst
      }
    }
  }
  check_antennas -report_file $out/groute_antennas.rpt
  global_connect
  check_supplies $block
}

# Report timing from global-route parasitics
estimate_parasitics -global_routing
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set lines [list "Timing after global routing"]
lappend lines "  setup slow WNS [sta::format_time [sta::worst_slack_scene $slow max] 3] TNS [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 3]"
lappend lines "  hold slow WNS [sta::format_time [sta::worst_slack_scene $slow min] 3] TNS [sta::format_time [sta::total_negative_slack_scene_cmd $slow min] 3]"
lappend lines "  hold fast WNS [sta::format_time [sta::worst_slack_scene $fast min] 3] TNS [sta::format_time [sta::total_negative_slack_scene_cmd $fast min] 3]"
lappend lines "  congested cells $congested"
set summary [join $lines "\n"]
puts $summary
set report [open $out/groute_timing.rpt w]
puts $report "$summary\n"
close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $out/groute_timing.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 -sort_by_slack -digits 3 >> $out/groute_timing.rpt

write_db $out/7_groute.odb
