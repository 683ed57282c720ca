# Leakage recovery ECO

source flow/open.tcl
source flow/post_route.tcl

# Load the fast corner beside the slow one for hold
foreach lib $fast_libs {
  read_liberty $lib
}
define_scene slow -mode default -liberty $slow_libs
define_scene fast -mode default -liberty $fast_libs

set start_database $::env(ECO_START)
read_db $start_database
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
set setup_margin 5
# Let swaps take hold down to 5 ps, 1 ps under the repair's margin, because
# a swapped flip-flop's clock pin moves its leaf's arrivals by a fraction of
# a picosecond, and the repair left many endpoints at 6 ps
set hold_floor 5
set stage_start [clock seconds]

# Read a Liberty file, compressed or not
proc liberty_text {file} {
  set handle [open $file]
  if {[string match *.gz $file]} {
    zlib push gunzip $handle
  }
  set text [read $handle]
  close $handle
  return $text
}

# Take from Liberty each cell's leakage and the delay of its arcs at a
# middle slew and load. A cell without a leakage group for all states gets
# the mean of its state groups.
proc cell_figures {files} {
  set figures [dict create]
  foreach file $files {
    set text [liberty_text $file]
    set starts [regexp -all -indices -inline {\n  cell \(([^)\s]+)\)} $text]
    set count [expr {[llength $starts] / 2}]
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $starts [expr {2 * $index}]] first
      lassign [lindex $starts [expr {2 * $index + 1}]] name_first name_last
      set last [expr {$index + 1 < $count ? [lindex $starts [expr {2 * $index + 2}] 0] : [string length $text]}]
      set name [string range $text $name_first $name_last]
      set body [string range $text $first $last]

      set leakage ""
      set states {}
      foreach {match value condition} [regexp -all -inline {leakage_power \(\) \{\s*value : ([-0-9.eE]+);\s*(when : "[^"]*";)?\s*related_pg_pin : VDD;} $body] {
        if {$condition eq ""} {
          set leakage $value
        } else {
          lappend states $value
        }
      }
      if {$leakage eq "" && [llength $states]} {
        set leakage [expr {[tcl::mathop::+ {*}$states] / [llength $states]}]
      }

      set delays {}
      foreach {match values} [regexp -all -inline {cell_(?:rise|fall) \([^)]*\) \{\s*index_1 \([^)]*\);\s*index_2 \([^)]*\);\s*values \(([^)]*)\);} $body] {
        set rows [regexp -all -inline {"[^"]*"} $values]
        set row [split [string trim [lindex $rows [expr {min(2, [llength $rows] - 1)}]] {"}] ,]
        lappend delays [string trim [lindex $row [expr {min(2, [llength $row] - 1)}]]]
      }
      set delay [expr {[llength $delays] ? [tcl::mathop::+ {*}$delays] / [llength $delays] : ""}]
      dict set figures $name [list $leakage $delay]
    }
  }
  return $figures
}

# Compare two masters' size, pins and obstructions on every layer but the
# Vt implants, so that a swap needs no new route
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    set layer_name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
    if {![regexp {^S?L?R?VT[NP]$} $layer_name]} {
      lappend shapes [list OBS $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# Take the next flavour up in threshold voltage
proc next_flavour {name} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base flavour]} {
    return ""
  }
  return ${base}_ASAP7_75t_[dict get {SL L L R} $flavour]
}

# Count cells and area by flavour, leaving out tap, fill and decap cells as
# check_vt_mix does, with the Liberty leakage at the typical corner
proc vt_mix {block leakage_table} {
  set mix [dict create R {0 0.0} L {0 0.0} SL {0 0.0}]
  set leakage 0.0
  set spare_leakage 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* $name] || [string match TAPCELL* $name] || [string match FILLER* $name]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
      continue
    }
    lassign [dict get $mix $flavour] count area
    set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    dict set mix $flavour [list [incr count] [expr {$area + $cell_area}]]
    if {[dict exists $leakage_table $name]} {
      set cell_leakage [lindex [dict get $leakage_table $name] 0]
      set leakage [expr {$leakage + $cell_leakage}]
      if {[string match spare_* [$inst getName]]} {
        set spare_leakage [expr {$spare_leakage + $cell_leakage}]
      }
    }
  }
  return [list $mix [list $leakage $spare_leakage]]
}

proc mix_lines {title mix leakage} {
  set total_count 0
  set total_area 0.0
  dict for {flavour figures} $mix {
    incr total_count [lindex $figures 0]
    set total_area [expr {$total_area + [lindex $figures 1]}]
  }
  set lines [list $title]
  foreach flavour {R L SL} {
    lassign [dict get $mix $flavour] count area
    lappend lines [format "  %-2s cells %6d (%5.2f%%)  area %9.2f um2 (%5.2f%%)" $flavour $count \
      [expr {100.0 * $count / $total_count}] $area [expr {100.0 * $area / $total_area}]]
  }
  lassign $leakage total spares
  lappend lines [format "  leakage at TT from Liberty, state average %.2f uW, of which spare cells %.3f uW (%.2f%%)" \
    [expr {$total / 1e6}] [expr {$spares / 1e6}] [expr {100.0 * $spares / $total}]]
  return [join $lines "\n"]
}

# Measure both modes, and leave the session in func
proc measure_modes {} {
  set figures [dict create]
  foreach mode {shift func} {
    read_mode $mode
    dict set figures $mode [measure]
  }
  return $figures
}

# Judge the figures against the floors: slack at or above its floor, and no
# more slew or capacitance violations than at the start
proc failures {figures floors} {
  set failed {}
  dict for {mode values} $figures {
    foreach key {setup hold_slow hold_fast} {
      if {[dict get $values $key] < [dict get $floors $mode $key]} {
        lappend failed "$mode $key [sta::format_time [dict get $values $key] 3]"
      }
    }
    foreach key {slew cap} {
      if {[dict get $values $key] > [dict get $floors $mode $key]} {
        lappend failed "$mode $key [dict get $values $key]"
      }
    }
  }
  return $failed
}

proc figure_lines {title figures} {
  set lines [list $title]
  dict for {mode values} $figures {
    dict with values {
      lappend lines [format "  %-5s setup slow %7s  hold slow %7s  hold fast %7s  slew violations %d  capacitance violations %d" $mode \
        [sta::format_time $setup 2] [sta::format_time $hold_slow 2] [sta::format_time $hold_fast 2] $slew $cap]
    }
  }
  return [join $lines "\n"]
}

# Worst setup and hold slack over a cell's pins in func, in picoseconds
proc cell_slacks {cell} {
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $setup} {
      set setup $slack
    }
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $hold} {
      set hold $slack
    }
  }
  return [list $setup $hold]
}

# Take a cell whose setup slack covers its swap's delay the given number of
# times, and whose hold slack is 2 ps over the floor, because a flip-flop's
# own hold time grows with its threshold voltage
proc covered {cell cost cover} {
  lassign [cell_slacks $cell] setup hold
  return [expr {$setup >= $::setup_floor + $cover * $cost && $hold >= $::hold_floor + 2}]
}

# Read the Liberty figures of every flavour
set start [clock seconds]
set leakage_table [cell_figures $typical_libs]
set delay_table [cell_figures $slow_libs]
puts "Read Liberty leakage and delay of [dict size $leakage_table] cells in [expr {[clock seconds] - $start}] s"

# Extract the start database as sign-off does. The wires stay as they are,
# so this extraction serves every batch.
extract leakage_start $start_database
set start_figures [measure_modes]
set summaries [list "Start database $start_database"]
lappend summaries [figure_lines "Timing on extracted parasitics, before the swaps" $start_figures]
lassign [vt_mix $block $leakage_table] mix_before leakage_before
lappend summaries [mix_lines "Vt mix before the swaps" $mix_before $leakage_before]
puts [join $summaries "\n"]

# Hold every slack to its margin, or to its start value where that is
# lower. Slack is in seconds here and in picoseconds in cell_slacks.
set floors [dict create]
dict for {mode values} $start_figures {
  dict set floors $mode setup [expr {min([dict get $values setup], $setup_margin * 1e-12)}]
  foreach key {hold_slow hold_fast} {
    dict set floors $mode $key [expr {min([dict get $values $key], $hold_floor * 1e-12)}]
  }
  foreach key {slew cap} {
    dict set floors $mode $key [dict get $values $key]
  }
}
set kept_figures [dict get $start_figures func]
set setup_floor [expr {[dict get $floors func setup] * 1e12}]
set hold_floor [expr {min([dict get $floors func hold_slow], [dict get $floors func hold_fast], [dict get $floors shift hold_slow], [dict get $floors shift hold_fast]) * 1e12}]

# Find the cells that can move up a flavour. Clock tree cells stay as they
# are, so that the tree's arrivals and skew do not change. Spare cells stay
# LVT for the speed of a later fix: with no timed path they would rank
# first. A pair whose shapes differ outside the implant layers is not
# swapped.
set candidates {}
set clock_cells 0
set spare_cells 0
set unmatched {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
    continue
  }
  set master [$inst getMaster]
  set target_name [next_flavour [$master getName]]
  if {$target_name eq "" || ![dict exists $delay_table [$master getName]] || ![dict exists $delay_table $target_name]} {
    continue
  }
  set clock_driver 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock_driver 1
    }
  }
  if {$clock_driver} {
    incr clock_cells
    continue
  }
  set target [$db findMaster $target_name]
  if {![info exists same_shapes($target_name)]} {
    set same_shapes($target_name) [expr {[master_shapes $master] eq [master_shapes $target]}]
    if {!$same_shapes($target_name)} {
      lappend unmatched "[$master getName] to $target_name"
    }
  }
  if {$same_shapes($target_name)} {
    lappend candidates [list $inst $cell]
  }
}
set pairs_checked [array size same_shapes]
lappend summaries "Cells that can move up a flavour: [llength $candidates], leaving out $clock_cells clock tree cells and $spare_cells spare cells"
lappend summaries "Master pairs compared: $pairs_checked, differing in size, pins or obstructions: [llength $unmatched] [join $unmatched {, }]"
puts [join [lrange $summaries end-1 end] "\n"]

# Estimate what a swap saves and costs
proc swap_gain {name target} {
  lassign [dict get $::leakage_table $name] leakage
  lassign [dict get $::leakage_table $target] target_leakage
  lassign [dict get $::delay_table $name] - delay
  lassign [dict get $::delay_table $target] - target_delay
  return [list [expr {$leakage - $target_leakage}] [expr {max($target_delay - $delay, 0.1)}]]
}

# Find the batch's cells on the nets of the pins that miss the slew or
# capacitance limit
proc limit_culprits {batch} {
  set file $::out/leakage_limits.rpt
  report_check_types -max_slew -max_capacitance -violators -digits 4 > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set names {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      dict set names [get_full_name [get_cells -of_objects $other]] 1
    }
  }
  set culprits {}
  foreach candidate $batch {
    if {[dict exists $names [get_full_name [lindex $candidate 1]]]} {
      lappend culprits $candidate
    }
  }
  return $culprits
}

# Time the design again after each undo, and check that the figures are
# those before the batch. Where an undo and the next batch's swaps were timed
# in one incremental update, setup read -1124 ps on every later batch. A
# mismatch takes a full update, and a second mismatch stops the stage.
proc check_undo {} {
  set figures [measure]
  if {[figures_match $figures $::kept_figures]} {
    return
  }
  puts "Timing after the undo reads setup [sta::format_time [dict get $figures setup] 2] against [sta::format_time [dict get $::kept_figures setup] 2] before the batch, so it is updated in full"
  read_mode func
  set figures [measure]
  if {![figures_match $figures $::kept_figures]} {
    error "the undo left setup [sta::format_time [dict get $figures setup] 2], hold [sta::format_time [dict get $figures hold_fast] 2] against [sta::format_time [dict get $::kept_figures setup] 2], [sta::format_time [dict get $::kept_figures hold_fast] 2]"
  }
}

proc figures_match {figures other} {
  foreach key {setup hold_slow hold_fast slew cap} {
    if {abs([dict get $figures $key] - [dict get $other $key]) > 1e-15} {
      return 0
    }
  }
  return 1
}

# Swap a batch, and undo it if any check fails
proc try_batch {batch} {
  set swapped {}
  foreach candidate $batch {
    set inst [lindex $candidate 0]
    set master [$inst getMaster]
    $inst swapMaster [$::db findMaster [next_flavour [$master getName]]]
    lappend swapped [list $inst $master]
  }
  set start [clock milliseconds]
  set figures [dict create func [measure]]
  set failed [failures $figures [dict filter $::floors key func]]
  if {![llength $failed]} {
    set figures [measure_modes]
    set failed [failures $figures $::floors]
  }
  set culprits {}
  if {[llength $failed] && ![llength [lsearch -all -inline -not -regexp $failed {^\S+ (slew|cap) }]]} {
    set culprits [limit_culprits $batch]
  }
  if {[llength $failed]} {
    foreach entry $swapped {
      lassign $entry inst master
      $inst swapMaster $master
    }
    puts "Undid a batch of [llength $batch] in [expr {([clock milliseconds] - $start) / 1000.0}] s: [join $failed {, }]"
    check_undo
  } else {
    set ::kept_figures [dict get $figures func]
    puts "Kept a batch of [llength $batch] in [expr {([clock milliseconds] - $start) / 1000.0}] s, func setup [sta::format_time [dict get $figures func setup] 2]"
  }
  flush stdout
  return [list $failed $culprits]
}

# Swap in rounds, each taking only cells whose setup slack covers the swap's
# estimated delay that many times over, because the other cells of a path
# can be swapped in the same round. Within a round the cells go in order
# of leakage saved per picosecond. A failed batch is undone and tried again
# in halves, down to 16 cells, which are then not tried again. Where only
# slew or capacitance failed, the cells on the failing nets are left out
# instead.
set rejected [dict create]
set swaps 0
set checks 0
foreach cover {20 8 3 1} batch_size {4000 2000 1000 500} {
  set round_start [clock seconds]
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate inst cell
    set name [[$inst getMaster] getName]
    set target [next_flavour $name]
    if {$target eq "" || [dict exists $rejected [$inst getName]] || ![dict exists $::delay_table $target]} {
      continue
    }
    lassign [swap_gain $name $target] saved cost
    if {$saved <= 0} {
      continue
    }
    if {[covered $cell $cost $cover]} {
      lappend ranked [list $candidate [expr {$saved / $cost}]]
    }
  }
  set eligible [llength $ranked]
  puts "Ranked $eligible cells with slack over $cover times their swap's delay in [expr {[clock seconds] - $round_start}] s"
  set queue {}
  foreach entry [lsort -real -decreasing -index 1 $ranked] {
    lappend queue [lindex $entry 0]
  }
  set batches {}
  for {set index 0} {$index < $eligible} {incr index $batch_size} {
    lappend batches [lrange $queue $index [expr {$index + $batch_size - 1}]]
  }
  set accepted 0
  set round_rejected 0
  while {[llength $batches]} {
    set batch [lindex $batches 0]
    set batches [lrange $batches 1 end]

    # Drop the cells whose slack no longer covers their swap
    set kept {}
    foreach candidate $batch {
      lassign $candidate inst cell
      set name [[$inst getMaster] getName]
      lassign [swap_gain $name [next_flavour $name]] saved cost
      if {[covered $cell $cost $cover]} {
        lappend kept $candidate
      }
    }
    if {![llength $kept]} {
      continue
    }
    incr checks
    lassign [try_batch $kept] failed culprits
    if {![llength $failed]} {
      incr accepted [llength $kept]
      continue
    }

    # Refuse the cells on nets that miss a limit, and try the rest again
    if {[llength $culprits] && [llength $culprits] < [llength $kept]} {
      foreach candidate $culprits {
        dict set rejected [[lindex $candidate 0] getName] $failed
        incr round_rejected
      }
      set rest {}
      foreach candidate $kept {
        if {$candidate ni $culprits} {
          lappend rest $candidate
        }
      }
      puts "Refused [llength $culprits] cells on nets that miss a limit"
      set batches [linsert $batches 0 $rest]
      continue
    }
    if {[llength $kept] <= 16} {
      foreach candidate $kept {
        dict set rejected [[lindex $candidate 0] getName] $failed
      }
      incr round_rejected [llength $kept]
      continue
    }
    set half [expr {[llength $kept] / 2}]
    set batches [linsert $batches 0 [lrange $kept 0 [expr {$half - 1}]] [lrange $kept $half end]]
  }
  incr swaps $accepted
  set line "Round with slack over $cover times the swap's delay: $eligible cells eligible, $accepted swapped, $round_rejected refused, $checks checks so far, [expr {[clock seconds] - $round_start}] s"
  lappend summaries $line
  puts $line
}

# Confirm on a fresh extraction of the swapped database
write_db $out/leakage_swapped.odb
extract leakage_final $out/leakage_swapped.odb
set final_figures [measure_modes]
lappend summaries [figure_lines "Timing on a fresh extraction, after the swaps" $final_figures]
lassign [vt_mix $block $leakage_table] mix_after leakage_after
lappend summaries [mix_lines "Vt mix after the swaps" $mix_after $leakage_after]
lappend summaries "Cells swapped $swaps, refused [dict size $rejected], stage time [expr {[clock seconds] - $stage_start}] s"
puts [join [lrange $summaries end-3 end] "\n"]

# Write the reports, and fail where the fresh extraction misses a floor
set report [open $out/leakage.rpt w]
puts $report "[join $summaries "\n\n"]\n"
dict for {name failed} $rejected {
  puts $report "Refused $name: [join $failed {, }]"
}
close $report
report_paths $out/leakage_paths.rpt
set failed [failures $final_figures $floors]
if {[llength $failed]} {
  error "the fresh extraction misses [join $failed {, }]"
}
file rename -force $out/leakage_swapped.odb $out/9_leakage.odb
