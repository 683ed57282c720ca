# Detailed routing

source flow/open.tcl
set_thread_count $::env(ROUTE_THREADS)
read_db $out/7_groute.odb
set block [ord::get_db_block]

# Bound the router's repair rounds, so that a congested pass still ends
# with its violations listed instead of running for hours
set end_iteration [dict get {asap7 8 sg13g2 20} $kit]

# Route the signal and clock nets
file delete $out/route_drc.rpt
set start [clock seconds]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $out/route_drc.rpt \
  -droute_end_iter $end_iteration -drc_report_iter_step 4 -verbose 1
puts "Detailed routing took [expr {[clock seconds] - $start}] s"

# Count the router's remaining violations
set violations [count_markers $out/route_drc.rpt]
puts "Router violations left: $violations"

# Repair the antennas that routing left on SG13G2 and route the repaired
# nets again. The first full pass ended with 16 nets over the ratio after
# repair at global routing alone. The fences are lifted while the diodes are
# placed, as at global routing.
if {$kit eq "sg13g2"} {
  for {set round 1} {$round <= 2} {incr round} {
    set fences [lift_fences $block]
    set repaired [repair_antennas sg13g2_antennanp -iterations 3]
    restore_fences $block $fences
    if {!$repaired} {
      break
    }
    global_connect
    check_supplies $block
    set start [clock seconds]
    detailed_route -output_drc $out/route_drc.rpt \
      -droute_end_iter $end_iteration -drc_report_iter_step 4 -verbose 1
    puts "Antenna round $round: routing again took [expr {[clock seconds] - $start}] s"
  }
  set violations [count_markers $out/route_drc.rpt]
  puts "Router violations left: $violations"
}

# Check antennas on the routed wires
check_antennas -report_file $out/route_antennas.rpt

write_db $out/8_route.odb
