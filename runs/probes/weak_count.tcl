# Diagnostic probe, not a check: counts the gates and registers over 0.3 ns
# of output slew on the stage database PROBE_DB with placement estimates, and
# lists those over 1.0 ns with their slack. Clock pins and buffers are left
# out, as in the placement step's rule. Run from the repository's root:
#   KIT=sg13g2 LEVEL=wus_sg13g2 OUT=build/wus_sg13g2 THREADS=1 PROBE_DB=4_place.odb \
#     openroad -exit runs/probes/weak_count.tcl
source flow/open.tcl
read_db $out/$::env(PROBE_DB)
read_sdc constraints/${level}_func.sdc
set_wire_models
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement
set n03 0; set n05 0; set n10 0; set rows {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= 0.3 || [llength [get_property $pin clocks]]} continue
  if {[[get_lib_cells -of_objects [get_cells -of_objects $pin]] is_buffer]} continue
  set sl [get_property $pin slack_max]
  incr n03
  if {$slew > 1.0} { incr n10; lappend rows "[get_full_name $pin] [format %.3f $slew] $sl" }
}
puts "drivers over 0.3 ns: $n03, over 1.0 ns: $n10"
foreach r [lsort -real -index 1 -decreasing $rows] { puts "  $r" }
