# Feed stage of the SG13G2 clock trunk

source flow/open.tcl
set corner slow
set database $out/final.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set spef $out/views/${level}_$corner.spef
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
}
set stage_end clk_core_trunk_east

# Time the slow corner in the functional mode
read_db $database
foreach lib $slow_libs {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
read_spef $spef

# List the stage's pins with their places
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set net [[[$block findInst $stage_end] findITerm A] getNet]
set rule [$net getNonDefaultRule]
puts "Net [$net getName], rule [expr {$rule eq {} ? {default} : [$rule getName]}]"
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  puts [format "  %-28s %-14s x %8.2f y %7.2f um %s" [$inst getName]/[[$iterm getMTerm] getName] \
    [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$iterm getIoType]]
}

# Report slew and arrival at both ends and the net's load
foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
  puts [format "  %-28s slew %.4f ns, arrival %.4f ns" [get_full_name $pin] \
    [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
}
report_net -digits 4 [$net getName]
