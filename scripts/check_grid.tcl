# Power grid check

source flow/open.tcl
set database $out/7_groute.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
read_db $database
set block [ord::get_db_block]
read_sdc constraints/${level}_func.sdc
source $rc_settings
set failures 0

proc report_check {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

# Supply, and the resistance of M8 and M9 from the extraction rules, which
# the ASAP7 platform leaves out
if {$kit eq "asap7"} {
  set supply 0.7
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
} else {
  set supply 1.2
}

# Every rail and strap must reach the supply pins
foreach net {VDD VSS} {
  set passed [expr {![catch {check_power_grid -net $net} message]}]
  report_check "connected/$net" $passed [expr {$passed ? "all shapes reach the pins" : $message}]
}

# Report the static drop at the slow corner's power with the tool's default
# activity, fed at the supply pins. This power lies well above the
# workload's, at which the sign-off judges the drop, so the figure serves to
# compare grids and is not held to the limit here.
estimate_parasitics -placement
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  set file [file join $::env(TMPDIR) check_grid_[pid]_$net.csv]
  analyze_power_grid -net $net -voltage_file $file
  set handle [open $file]
  gets $handle
  set worst 0.0
  while {[gets $handle line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $handle
  file delete $file
  puts [format "FIGURE ir/%s %.2f mV, %.3f%% of %.2f V" $net [expr {1000 * $worst}] \
    [expr {100.0 * $worst / $supply}] $supply]
}

if {$failures} {
  error "$failures grid checks failed"
}
