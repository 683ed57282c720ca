# Diagnostic probe, not a check: slew, slack, net box and loads of the
# outputs of the cells PROBE_CELLS on the stage database PROBE_DB of a level's
# build folder, with placement estimates (PROBE_MODE pl) or global-route
# estimates (PROBE_MODE grt). Run from the repository's root:
#   KIT=sg13g2 LEVEL=wus_sg13g2 OUT=build/wus_sg13g2 THREADS=1 PROBE_DB=4_place.odb \
#     PROBE_MODE=pl PROBE_CELLS=u_sequencer.cell_2161 openroad -exit runs/probes/weak_probe.tcl
source flow/open.tcl
set db $::env(PROBE_DB)
read_db $out/$db
read_sdc constraints/${level}_func.sdc
set_wire_models
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
if {$::env(PROBE_MODE) eq "grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
foreach name $::env(PROBE_CELLS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { puts "$db: $name missing"; continue }
  set m [[$inst getMaster] getName]
  set loc [$inst getLocation]
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set net [get_nets -of_objects $pin]
    set dnet [$block findNet [get_full_name $net]]
    set xs {}; set ys {}
    foreach it [$dnet getITerms] { set b [[$it getInst] getLocation]; lappend xs [lindex $b 0]; lappend ys [lindex $b 1] }
    set hp [expr {([tcl::mathfunc::max {*}$xs]-[tcl::mathfunc::min {*}$xs]+[tcl::mathfunc::max {*}$ys]-[tcl::mathfunc::min {*}$ys])/1000.0}]
    set loads {}
    foreach it [$dnet getITerms] { if {[$it isInputSignal]} { lappend loads "[[$it getInst] getName]/[[$it getMTerm] getName]([[[$it getInst] getMaster] getName])" } }
    puts "$db: $name $m at [expr {[lindex $loc 0]/1000.0}] [expr {[lindex $loc 1]/1000.0}] net [get_full_name $net] fanout [llength $loads] hpwl $hp um slew [get_property $pin slew_max] slack [get_property $pin slack_max]"
    puts "  loads: $loads"
  }
}
