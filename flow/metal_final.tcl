# Metal-only ECO: final database

source flow/open.tcl
source flow/post_route.tcl
read_def $out/final.def
set block [ord::get_db_block]
set sdc_level [regsub {_metal$} $level {}]
set ::clock_tree_built 1

# Read the changed nets by role
set handle [open $out/metal_nets.txt]
set changed [dict create]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign [split $line "\t"] role name
  dict set changed $role $name
}
close $handle

# Check the antennas of the changed nets
set antenna_violations 0
dict for {role name} $changed {
  incr antenna_violations [check_antennas -net $name]
}
set summaries [list "Antenna violations on the [dict size $changed] changed nets: $antenna_violations"]
puts [lindex $summaries end]
if {$antenna_violations} {
  error "the changed nets break the antenna rules"
}

# Mark the spare cells, their ties and the revision ties dont_touch again,
# because the DEF does not carry it. Spare flip-flops stay free, as they
# were built.
set marked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([string match spare_* $name] && ![string match spare_*_flop_* $name]) || [string match u_regs.u_revision.* $name]} {
    $inst setDoNotTouch 1
    incr marked
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_(high|low)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "Marked $marked cells dont_touch"

write_db $out/final.odb

# Time the moved load's path on a fresh extraction of the final database
set start [clock seconds]
exec env EXTRACT_DB=$out/final.odb EXTRACT_SPEF=$out/metal_final.spef \
  openroad -no_init -no_splash -exit -log $out/extract_metal_final.log flow/extract.tcl >@ stdout 2>@ stderr
scale_spef $out/metal_final.spef $out/metal_final_slow.spef [dict get $wire_cap_scale slow]
read_spef $out/metal_final_slow.spef
read_sdc constraints/${sdc_level}_func.sdc
puts "Extraction and timing took [expr {[clock seconds] - $start}] s"
set load_net [get_nets [dict get $changed load]]
report_checks -through $load_net -path_delay max -fields {slew cap fanout} -digits 3 > $out/metal_path_after.rpt
set path [find_timing_paths -through $load_net -path_delay max]
lappend summaries "Setup slack through the spare pair at the slow corner, func: [format "%.3f ns" [expr {[sta::time_ui_sta [get_property $path slack]] * 1e9}]]"
lappend summaries "Worst setup slack at the slow corner, func: [format "%.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts [join [lrange $summaries end-1 end] "\n"]

set report [open $out/metal_eco.rpt a]
puts $report [join $summaries "\n"]
close $report
