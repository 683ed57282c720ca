# Liberty timing model at one corner

set level $::env(LEVEL)
set out $::env(OUT)
set views $::env(VIEWS)
set corner $::env(CORNER)
set database $out/final.odb
set scratch $out/views_$corner
source flow/corner.tcl

# Find each constrained port's clock, and each clock's source port
write_sdc -no_timestamp -digits 6 $out/views_${corner}_read.sdc
set handle [open $out/views_${corner}_read.sdc]
set written [split [read $handle] "\n"]
close $handle
set port_clocks {}
set clock_ports {}
set loads {}
foreach line $written {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> direction clock ports]} {
    foreach port $ports {
      dict set port_clocks $port [list $direction $clock]
    }
  } elseif {[regexp {^create_clock -name (\S+) .*\[get_ports \{([^\}]+)\}\]$} $line -> clock port]} {
    dict set clock_ports $clock $port
  } elseif {[regexp {^set_load } $line]} {
    lappend loads $line
  }
}

# Write the model. The writer sets the port delays and derates aside, so
# that the chip applies its own derates to the model's delays, and takes
# every clock-to-output delay from the latest arrival.
set model $views/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name [[ord::get_db_block] getName] $model

# Put back the output loads, which the model writer leaves out
foreach line $loads {
  eval $line
}

# Measure each input's setup and hold time at the port, by rising and
# falling data, from a zero delay and no uncertainty, with the derates
dict for {port setting} $port_clocks {
  lassign $setting direction clock
  set_${direction}_delay 0 -clock [get_clocks $clock] [get_ports $port]
}
set_clock_uncertainty 0 [all_clocks]
set port_checks {}
dict for {port setting} $port_clocks {
  lassign $setting direction clock
  if {$direction ne "input"} {
    continue
  }
  set period [get_property [get_clocks $clock] period]
  foreach transition {rise fall} {
    set setup_slack [get_property [get_ports $port] slack_max_$transition]
    set hold_slack [get_property [get_ports $port] slack_min_$transition]
    if {abs($setup_slack) < 1e20} {
      dict set port_checks $port setup_rising $transition [expr {$period - $setup_slack}]
    }
    if {abs($hold_slack) < 1e20} {
      dict set port_checks $port hold_rising $transition [expr {-$hold_slack}]
    }
  }
}

# Measure the latest and earliest arrival at each output from each
# launching clock, without the derates, as in the model
unset_timing_derate
set early_offsets {}
dict for {port setting} $port_clocks {
  lassign $setting direction clock
  if {$direction ne "output"} {
    continue
  }
  foreach transition {rise fall} {
    set arrivals {}
    foreach limit {max min} {
      foreach path [find_timing_paths -${transition}_to [get_ports $port] -path_delay $limit \
                      -group_path_count 50 -endpoint_path_count 50] {
        set launch [get_name [get_property $path startpoint_clock]]
        set period [get_property [get_clocks $launch] period]
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        set slack [get_property $path slack]

        # Count from the launching edge, the last one before the capturing
        # edge for setup and the one at it for hold, with both clocks
        # rising at zero
        if {$limit eq "max"} {
          set edge [expr {(ceil(($arrival + $slack) / $period - 1e-6) - 1) * $period}]
        } else {
          set edge [expr {floor(($arrival - $slack) / $period + 1e-6) * $period}]
        }
        set delay [expr {$arrival - $edge}]
        if {![dict exists $arrivals $launch $limit]
            || ($limit eq "max" && $delay > [dict get $arrivals $launch $limit])
            || ($limit eq "min" && $delay < [dict get $arrivals $launch $limit])} {
          dict set arrivals $launch $limit $delay
        }
      }
    }
    dict for {launch found} $arrivals {
      if {[dict exists $found max] && [dict exists $found min]} {
        set offset [expr {max(0.0, [dict get $found max] - [dict get $found min])}]
        dict set early_offsets $port [dict get $clock_ports $launch] $transition $offset
      }
    }
  }
}

# Subtract an offset from every value of a table line
proc shift_values {line offset} {
  if {![regexp {^(\s+values\(")([^"]+)("\);)$} $line -> head values tail]} {
    error "unexpected table line: $line"
  }
  set shifted [lmap value [split $values ","] {format %.5f [expr {[string trim $value] - $offset}]}]
  return "$head[join $shifted ,]$tail"
}

# Rewrite the model. Each setup and hold value of a constrained input takes
# the time measured above, which keeps the block's own derates on its
# internal paths. A second model for early arrivals takes each
# clock-to-output delay from the earliest arrival.
set handle [open $model]
set lines [split [read $handle] "\n"]
close $handle
set late {}
set early {}
set pin ""
set replaced 0
set shifted 0
set kept {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^    pin\("([^"]+)"\)} $line -> pin] || $line ne "      timing() \{"} {
    lappend late $line
    lappend early $line
    continue
  }

  # Take the whole timing group
  set group [list $line]
  while {[lindex $lines [incr index]] ne "      \}"} {
    lappend group [lindex $lines $index]
  }
  lappend group [lindex $lines $index]
  set text [join $group "\n"]
  set related ""
  set type ""
  regexp {related_pin : "([^"]+)"} $text -> related
  regexp {timing_type : (\w+);} $text -> type

  # Replace the setup and hold values
  if {$type in {setup_rising hold_rising}} {
    if {![dict exists $port_clocks $pin]} {
      lappend kept $pin
    } else {
      set clock [lindex [dict get $port_clocks $pin] 1]
      if {[dict get $clock_ports $clock] ne $related} {
        error "$pin has a $type arc from $related, but its delay is set on $clock"
      }
      for {set at 0} {$at < [llength $group]} {incr at} {
        if {[regexp {^\s+(rise|fall)_constraint\((\S+)\) \{$} [lindex $group $at] -> transition template]} {
          if {$template ne "scalar" || ![dict exists $port_checks $pin $type $transition]} {
            error "cannot replace the $type $transition value of $pin"
          }
          incr at
          regexp {^(\s+)values} [lindex $group $at] -> indent
          lset group $at "${indent}values(\"[format %.5f [dict get $port_checks $pin $type $transition]]\");"
          incr replaced
        }
      }
    }
    lappend late {*}$group
    lappend early {*}$group
    continue
  }
  lappend late {*}$group

  # Move the clock-to-output delays to the earliest arrival
  if {$type eq "rising_edge"} {
    set transition ""
    for {set at 0} {$at < [llength $group]} {incr at} {
      if {[regexp {^\s+cell_(rise|fall)\(} [lindex $group $at] -> transition]} {
        continue
      }
      if {[regexp {^\s+(rise|fall)_transition\(} [lindex $group $at]]} {
        set transition ""
      }
      if {$transition ne "" && [regexp {^\s+values\(} [lindex $group $at]]} {
        if {![dict exists $early_offsets $pin $related $transition]} {
          error "no earliest arrival at $pin from $related"
        }
        lset group $at [shift_values [lindex $group $at] [dict get $early_offsets $pin $related $transition]]
        incr shifted
      }
    }
  }
  lappend early {*}$group
}
puts "Replaced $replaced setup and hold values, kept those of [join [lsort -unique $kept] {, }]"
puts "Moved $shifted clock-to-output tables to the earliest arrival"

# Declare the supplies as supply pins, which the model writer gives as plain
# inputs, and name their voltages
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type in {POWER GROUND}} {
    lappend supplies [$bterm getName] $type
  }
}
proc write_model {lines library file} {
  global supplies level corner
  set text [join $lines "\n"]
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
    error "$file has no nominal voltage"
  }
  set voltages {}
  foreach {name type} $supplies {
    set pin "    pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
    set pg_type [dict get {POWER primary_power GROUND primary_ground} $type]
    set pg_pin "    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }\n"
    if {[string first $pin $text] < 0} {
      error "$file has no input pin $name to turn into a supply pin"
    }
    set text [string map [list $pin $pg_pin] $text]
    append voltages "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);\n"
  }
  regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$voltages" text
  regsub {^library \(\S+\)} $text "library ($library)" text
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
  puts "Wrote $file"
}
write_model $late ${level}_$corner $model
write_model $early ${level}_${corner}_min $views/${level}_${corner}_min.lib
