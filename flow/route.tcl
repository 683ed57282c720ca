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
set violations 0
if {[file exists $out/route_drc.rpt]} {
  set handle [open $out/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
puts "Router violations left: $violations"

# Check antennas on the routed wires
check_antennas -report_file $out/route_antennas.rpt

write_db $out/8_route.odb
