# Boundary timing of a wrapper around one corner's models

set level $::env(LEVEL)
set views $::env(VIEWS)
set corner $::env(CORNER)
set work $::env(WORK)

# Link the wrapper with the model alone, the latest arrivals for setup and
# the earliest for hold
read_liberty -max $views/${level}_$corner.lib
read_liberty -min $views/${level}_${corner}_min.lib
read_verilog $work/wrapper.v
link_design wus_views_wrapper
read_sdc $work/wrapper_$corner.sdc

# List the model's pins that the wrapper connects, and those it leaves open
set handle [open $work/model_${corner}_pins.txt w]
foreach pin [get_pins u_macro/*] {
  set net [get_nets -quiet -of_objects $pin]
  puts $handle "[get_property $pin lib_pin_name] [get_property $pin direction] [expr {[llength $net] ? {connected} : {open}}]"
}
close $handle

# Write each port's worst setup and hold slack by rising and falling edge
# at the port
set handle [open $work/model_$corner.txt w]
foreach port [get_ports *] {
  set slacks [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {get_property $port $property}]
  puts $handle "[get_full_name $port] [get_property $port direction] [join $slacks { }]"
}
close $handle
puts "check_views: wrote $work/model_$corner.txt"
