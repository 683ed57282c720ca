# Metal-only ECO: rule check of the changed nets

source flow/open.tcl
read_def $out/final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the changed nets
set handle [open $out/metal_nets.txt]
set changed [dict create]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign [split $line "\t"] role name
  dict set changed $name 1
}
close $handle

# Check the area around the changed nets with every net regular, as
# sign-off checks it
set margin [expr {10 * $dbu}]
set area ""
foreach name [dict keys $changed] {
  set box [[$block findNet $name] getTermBBox]
  set corners [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                 [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  if {$area eq ""} {
    set area $corners
  } else {
    set area [list [expr {min([lindex $area 0], [lindex $corners 0])}] [expr {min([lindex $area 1], [lindex $corners 1])}] \
                [expr {max([lindex $area 2], [lindex $corners 2])}] [expr {max([lindex $area 3], [lindex $corners 3])}]]
  }
}
set report $out/metal_check.rpt
file delete $report
drt::check_drc -box $area -output_file $report -marker_name metal_check
puts [format "Checked %.1f x %.1f um around the changed nets" \
  [expr {double([lindex $area 2] - [lindex $area 0]) / $dbu}] [expr {double([lindex $area 3] - [lindex $area 1]) / $dbu}]]

# List the violations that touch a changed net, by layer and box
set spots {}
if {[file exists $report]} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  foreach {match type sources x1 y1 x2 y2 layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    set touched 0
    foreach source $sources {
      if {[string match net:* $source] && [dict exists $changed [string range $source 4 end]]} {
        set touched 1
      }
    }
    if {$touched} {
      lappend spots [list $layer $x1 $y1 $x2 $y2 $type $sources]
    }
  }
}
set handle [open $out/metal_check.txt w]
foreach spot $spots {
  puts $handle [join $spot "\t"]
  puts "Violation on a changed net: [join $spot { }]"
}
close $handle
puts "Violations on the changed nets: [llength $spots]"
