# Boundary timing of the flat block at one corner

set level $::env(LEVEL)
set views $::env(VIEWS)
set corner $::env(CORNER)
set work $::env(WORK)
set database $::env(DATABASE)
set scratch $work/flat_$corner
source flow/corner.tcl

# Read back each port's clock, and the clocks, derates and loads of the
# constraints, which the chip applies to the macro as to any cell
proc written_constraints {file} {
  write_sdc -no_timestamp -digits 6 $file
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  return $lines
}
set port_clocks {}
set kept {}
set constants {}
foreach line [written_constraints $work/flat_${corner}_read.sdc] {
  if {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]$} $line -> ports]} {
    lappend constants {*}$ports
  } elseif {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> direction clock ports]} {
    foreach port $ports {
      dict set port_clocks $port [list $direction $clock]
    }
  } elseif {[regexp {^(create_clock|set_propagated_clock|set_timing_derate|set_load) } $line]} {
    lappend kept $line
  }
}
puts "check_views: [dict size $port_clocks] ports with a delay at $corner"

# Count the ports from their own clock's edge, with no uncertainty, on
# both sides of the comparison
set zero_delays {}
dict for {port setting} $port_clocks {
  lassign $setting direction clock
  lappend zero_delays "set_${direction}_delay 0 -clock \[get_clocks {$clock}\] \[get_ports {$port}\]"
}
foreach line $zero_delays {
  eval $line
}
set_clock_uncertainty 0 [all_clocks]

# Fail where a port kept a delay other than zero
set left {}
foreach line [written_constraints $work/flat_${corner}_zero.sdc] {
  if {[regexp {^set_(input|output)_delay (\S+) (.*)$} $line -> direction value rest]} {
    if {$value != 0 || [string match "*-reference_pin*" $rest]} {
      lappend left $line
    }
  }
}
if {[llength $left]} {
  puts "check_views: FAIL [llength $left] port delays were not replaced, first: [lindex $left 0]"
  exit 1
}

# Write the wrapper's constraints
set handle [open $work/wrapper_$corner.sdc w]
puts $handle [join [concat $kept $zero_delays] "\n"]
close $handle

# Write each port's worst setup and hold slack by rising and falling edge
# at the port. OpenSTA gives a port that nothing inside reads, or that case
# analysis holds, a slack of zero, so write none for it.
set handle [open $work/flat_$corner.txt w]
dict for {port setting} $port_clocks {
  lassign $setting direction clock
  set object [get_ports $port]
  set net [get_nets -quiet $port]
  if {$port in $constants || [llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] == 0} {
    puts $handle "$port $direction $clock INF INF INF INF"
  } else {
    set slacks [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {get_property $object $property}]
    puts $handle "$port $direction $clock [join $slacks { }]"
  }
}
close $handle
puts "check_views: wrote $work/flat_$corner.txt"
