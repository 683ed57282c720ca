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
if {$failures} {
  error "$failures grid checks failed"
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

# Report the share of each signal layer's track length that the supply
# metal blocks: a track is blocked where a wire of minimum width on it would
# come closer to a supply shape than the layer's minimum spacing
proc supply_rects {block layer_name} {
  set rects {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          if {[[$box getTechLayer] getName] eq $layer_name} {
            lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
          continue
        }
        lassign [$box getViaXY] x y
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
            lappend rects [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                             [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
          }
        }
      }
    }
  }
  return $rects
}

set core [$block getCoreArea]
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  set name [$layer getName]
  if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} {
    continue
  }
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  if {$vertical} {
    set tracks [$grid getGridX]
    set low [$core xMin]
    set high [$core xMax]
    set length [$core dy]
    set low_along [$core yMin]
    set high_along [$core yMax]
  } else {
    set tracks [$grid getGridY]
    set low [$core yMin]
    set high [$core yMax]
    set length [$core dx]
    set low_along [$core xMin]
    set high_along [$core xMax]
  }
  set inside {}
  foreach track $tracks {
    if {$track >= $low && $track <= $high} {
      lappend inside $track
    }
  }
  set tracks [lsort -integer $inside]
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  array unset spans
  foreach rect [supply_rects $block $name] {
    lassign $rect x1 y1 x2 y2
    if {$vertical} {
      lassign [list $x1 $x2 $y1 $y2] across_low across_high along_low along_high
    } else {
      lassign [list $y1 $y2 $x1 $x2] across_low across_high along_low along_high
    }
    set first [expr {[lsearch -sorted -integer -bisect $tracks [expr {$across_low - $reach}]] + 1}]
    set last [lsearch -sorted -integer -bisect $tracks [expr {$across_high + $reach - 1}]]
    foreach track [lrange $tracks $first $last] {
      lappend spans($track) [list [expr {max($along_low, $low_along)}] [expr {min($along_high, $high_along)}]]
    }
  }
  set blocked 0
  foreach track [array names spans] {
    set end ""
    foreach span [lsort -integer -index 0 $spans($track)] {
      lassign $span from to
      if {$to <= $from} {
        continue
      }
      if {$end eq "" || $from > $end} {
        incr blocked [expr {$to - $from}]
        set end $to
      } elseif {$to > $end} {
        incr blocked [expr {$to - $end}]
        set end $to
      }
    }
  }
  puts [format "FIGURE blockage/%s %.2f%% of %d tracks' length" $name \
    [expr {100.0 * $blocked / ([llength $tracks] * double($length))}] [llength $tracks]]
}

if {$failures} {
  error "$failures grid checks failed"
}
