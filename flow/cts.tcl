# Clock tree synthesis

source flow/open.tcl

# Load the fast corner beside the slow one for hold
foreach lib $fast_libs {
  read_liberty $lib
}
define_scene slow -mode default -liberty $slow_libs
define_scene fast -mode default -liberty $fast_libs

read_db $::env(CTS_INPUT)
set block [ord::get_db_block]
read_sdc constraints/${level}_func.sdc

# Set the wire models and routing layers
set_wire_models
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_layer_adjustments
set_dont_use $resizer_dont_use

# Pick the tree's cells and wires by kit
# The tree builder estimates ASAP7 clock wires on M5 (19 ohm/um), because the platform's
# clock default of 51 ohm/um would add buffers the routed tree does not need.
# SG13G2 leaves are held to 8 sinks and the root to 150 um between buffers,
# because Liberty's fanout limit of 8 binds the clock nets too. Its tree
# leaves out sg13g2_buf_16, which filled the intake's flop rows past what
# the legalizer could place. It roots each net on sg13g2_buf_8 and builds
# the rest from sg13g2_buf_4, because the bank entries' sub-trees are most
# of the tree: a sg13g2_buf_16 root at each of the 1,064 entry gates took
# 2.4% of the core in the third full pass, and their sg13g2_buf_8 levels
# another 2.9% in the fourth.
switch $kit {
  asap7 {
    set_wire_rc -clock -layer M5
    set tree_options {-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
                      -root_buf BUFx12_ASAP7_75t_L}
    set clock_wire_limit 40
    set delay_cell BUFx4_ASAP7_75t_L
    set balance_limit 25
    set leaf_step 16
    set branch_buffer {BUFx4_ASAP7_75t_L A Y}
    set gate_size_pattern {^ICGx(\d+)_ASAP7_75t_(\w+)$}
    set gate_sizes {1 2 3 4 5}
    set gate_cell_format ICGx%s_ASAP7_75t_%s
    set gate_output_pin GCLK
    set gate_slew_target 50
    set leaf_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    set leaf_slew_target 50
    set own_wire_cells 1
  }
  sg13g2 {
    set tree_options {-buf_list {sg13g2_buf_4}
                      -root_buf sg13g2_buf_8
                      -sink_clustering_size 8
                      -sink_clustering_buffer sg13g2_buf_4
                      -distance_between_buffers 150}
    set clock_wire_limit 300
    set delay_cell sg13g2_buf_4
    set balance_limit 0.1
    set leaf_step 0.1
    set branch_buffer {sg13g2_buf_4 A X}
    set gate_size_pattern {^sg13g2_slgcp_(\d+)()$}
    set gate_sizes {1}
    set gate_cell_format sg13g2_slgcp_%s
    set gate_output_pin GCLK
    set gate_slew_target 0.125
    set leaf_sizes {}
    set leaf_slew_target 0.135
    set own_wire_cells 0
  }
}

set leaf_rounds 10
set leaf_target_fraction 0.97

set tree_buffers [dict get [list {*}$tree_options] -buf_list]

# Build both trees
set start [clock seconds]
clock_tree_synthesis {*}$tree_options -sink_clustering_enable -apply_ndr none

# Buffer long clock wires, on ASAP7 with the tree's own cells. Left to its
# default the repair took BUFx2 and BUFx3 there, and the fourth pass's latest
# lane 0 group sat behind two of them. SG13G2 keeps the default, because the
# same change there, with the leaf sizing below, left its lane skew as it
# was and its setup 0.1 ns worse after global routing in the fifth pass.
set other_buffers {}
if {$own_wire_cells} {
  set wire_cells [concat $tree_buffers [dict get [list {*}$tree_options] -root_buf]]
  foreach cell [get_lib_cells *] {
    if {[$cell is_buffer] && [get_name $cell] ni $wire_cells} {
      lappend other_buffers $cell
    }
  }
  set_dont_use $other_buffers
}
repair_clock_nets -max_wire_length $clock_wire_limit
if {[llength $other_buffers]} {
  unset_dont_use $other_buffers
  set_dont_use $resizer_dont_use
}

# Tell whether a clock net reaches its clock port through buffers and
# inverters alone, so that no register behind a clock gate leaves its gate
proc ungated {net} {
  while {![llength [$net getBTerms]]} {
    set found [single_input_driver $net]
    if {![llength $found]} {
      return 0
    }
    set net [lindex $found 1]
  }
  return 1
}

# The driver of a clock net and its input net where the driver is a buffer
# or an inverter, else nothing
proc single_input_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inputs {}
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    if {[llength $inputs] == 1} {
      return [list [$iterm getInst] [lindex $inputs 0]]
    }
  }
  return {}
}

# Hang the registers of the west end, the reset synchronizers, on a branch
# of their own from the clock port. The tree reaches them from a leaf in
# the lanes, so they came out up to 0.7 ns late on SG13G2, and they are port
# registers. The balance below then delays the new branch to the target.
lassign $branch_buffer branch_cell branch_input branch_output
set west_edge ""
foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  if {$west_edge eq "" || [$box xMin] < $west_edge} {
    set west_edge [$box xMin]
  }
}
foreach clock {clk_core clk_axi} {
  set port_net [[$block findBTerm $clock] getNet]
  set west_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {$x < $west_edge && [ungated [$iterm getNet]]} {
      lappend west_pins $iterm
    }
  }
  if {![llength $west_pins]} {
    continue
  }
  set x_sum 0
  set y_sum 0
  set old_nets {}
  foreach iterm $west_pins {
    lassign [[$iterm getInst] getLocation] x y
    incr x_sum $x
    incr y_sum $y
    lappend old_nets [$iterm getNet]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $branch_cell] ${clock}_west_buffer]
  set net [odb::dbNet_create $block ${clock}_west_branch]
  $net setSigType CLOCK
  [$buffer findITerm $branch_input] connect $port_net
  [$buffer findITerm $branch_output] connect $net
  $buffer setLocation [expr {$x_sum / [llength $west_pins]}] [expr {$y_sum / [llength $west_pins]}]
  $buffer setPlacementStatus PLACED
  foreach iterm $west_pins {
    $iterm disconnect
    $iterm connect $net
  }

  # Remove the tree buffers that drove only these registers, in the order
  # of their nets' names. The database hands the freed ids to the cells and
  # nets added next, so an order of handles, which follows memory addresses,
  # would change the routers' input from one process to the next.
  foreach name [lsort -unique [lmap old_net $old_nets {$old_net getName}]] {
    set old_net [$block findNet $name]

    # Skip a net already removed as the input of an earlier one
    if {$old_net eq "NULL"} {
      continue
    }
    while {[llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
      set found [single_input_driver $old_net]
      if {![llength $found]} {
        break
      }
      lassign $found driver input_net
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
      set old_net $input_net
    }
  }
  puts "Moved [llength $west_pins] west end registers of $clock to a branch of their own"
}

set_propagated_clock [all_clocks]
estimate_routed
puts "Clock trees built in [expr {[clock seconds] - $start}] s"

# Upsize each tree buffer whose register clock pins miss the slew target,
# where the kit lists sizes. Global-route estimates read SG13G2's clock-pin
# slews within 10% of the extraction, but its sizing is left out (above).
set upsized_leaves 0
foreach pin [all_registers -clock_pins] {
  if {![llength $leaf_sizes] || [get_property $pin slew_max] <= $leaf_slew_target} {
    continue
  }
  set clock_iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
  foreach iterm [[$clock_iterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set size [lsearch $leaf_sizes [[$driver getMaster] getName]]
    if {$size >= 0 && $size < [llength $leaf_sizes] - 1 && ![info exists resized([$driver getName])]} {
      set resized([$driver getName]) 1
      replace_cell [$driver getName] [lindex $leaf_sizes [expr {$size + 1}]]
      incr upsized_leaves
    }
  }
}
puts "Upsized $upsized_leaves leaf buffers"
estimate_routed

# Balance each clock's registers to a common arrival by delaying the early
# branches, because the tree builder balances gated against free branches
# coarsely. A register behind a clock gate arrives a gate's delay later than
# a free one (about 60 ps on ASAP7 and 0.65 ns on SG13G2 in the second full
# pass), and the free registers hold most of the port registers. The target
# is a high percentile of each clock's arrivals, so that a few late outliers
# do not pull every branch up to them.

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Register clock pins and clock nets that a clock net drives
proc clock_loads {net} {
  set registers {}
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[get_property [sta_pin $iterm] is_register_clock]} {
      lappend registers $iterm
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend children [$output getNet]
      }
    }
  }
  return [list $registers $children]
}

# Find where to delay, top down. Return {all LEAST} when every register
# below a net is at least a step early, LEAST being the smallest lead, else
# {some ENTRIES} with an entry {net load_pins lead} for each branch to delay,
# with no load pins where the whole net is delayed.
proc early_branches {net target step} {
  lassign [clock_loads $net] registers children
  set all_early 1
  set least ""
  set early_registers {}
  set early_least ""
  foreach iterm $registers {
    set lead [expr {$target - [get_property [sta_pin $iterm] arrival_max_rise]}]
    if {$lead >= $step} {
      lappend early_registers $iterm
      set early_least [expr {$early_least eq "" ? $lead : min($early_least, $lead)}]
    } else {
      set all_early 0
    }
    set least [expr {$least eq "" ? $lead : min($least, $lead)}]
  }
  set found {}
  foreach child $children {
    lassign [early_branches $child $target $step] kind result
    if {$kind eq "all"} {
      lappend found [list $child {} $result]
      set least [expr {$least eq "" ? $result : min($least, $result)}]
    } else {
      set all_early 0
      lappend found {*}$result
    }
  }
  if {$all_early && $least ne ""} {
    return [list all $least]
  }
  if {[llength $early_registers]} {
    lappend found [list $net $early_registers $early_least]
  }
  return [list some $found]
}

# Arrival at a given fraction of a clock's sorted register arrivals
proc arrival_percentile {clock fraction} {
  set arrivals [lsort -real [lmap pin [all_registers -clock $clock -clock_pins] {get_property $pin arrival_max_rise}]]
  return [lindex $arrivals [expr {int($fraction * ([llength $arrivals] - 1))}]]
}

# Delay each early branch by as many buffers as its lead calls for, in
# rounds, against a target fixed before the first round. The count is held
# below the lead, because a buffer on a long branch delays more than a step.
set targets [dict create]
foreach clock {clk_core clk_axi} {
  dict set targets $clock [arrival_percentile $clock $leaf_target_fraction]
}
set delayed 0
for {set round 1} {$round <= $leaf_rounds} {incr round} {
  set found [dict create]
  foreach clock {clk_core clk_axi} {
    set target [dict get $targets $clock]
    lassign [early_branches [[$block findBTerm $clock] getNet] $target $leaf_step] kind branches
    if {$kind eq "all"} {
      set branches {}
    }
    dict set found $clock [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $branches]
    puts [format "Balance round %d %s target %.3f, %d branches to delay" $round $clock $target [llength $branches]]
  }

  # Insert on placement estimates, because insert_buffer on global-route
  # parasitics stopped OpenROAD with a floating point exception
  estimate_parasitics -placement
  set inserted 0
  dict for {clock branches} $found {
    foreach branch $branches {
      lassign $branch net load_iterms lead
      set count [expr {max(1, int(0.5 * $lead / $leaf_step))}]
      if {[llength $load_iterms]} {
        set x 0
        set y 0
        foreach iterm $load_iterms {
          lassign [[$iterm getInst] getLocation] load_x load_y
          incr x $load_x
          incr y $load_y
        }
        set location [list [ord::dbu_to_microns [expr {$x / [llength $load_iterms]}]] [ord::dbu_to_microns [expr {$y / [llength $load_iterms]}]]]
        set load_pins [lmap iterm $load_iterms {sta_pin $iterm}]
        for {set i 0} {$i < $count} {incr i} {
          insert_buffer -buffer_cell $branch_cell -load_pins $load_pins -location $location -buffer_name ${clock}_delay_$delayed
          incr delayed
        }
      } else {
        # Delay a whole net with a buffer of its driver's strength where the
        # driver is a tree buffer, so that the net's slew stays as built
        set cell $branch_cell
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            lassign [$driver getLocation] x y
            if {[[$driver getMaster] getName] in $tree_buffers} {
              set cell [[$driver getMaster] getName]
            }
          }
        }
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        for {set i 0} {$i < $count} {incr i} {
          insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location $location -buffer_name ${clock}_delay_$delayed
          incr delayed
        }
      }
      incr inserted
    }
  }
  estimate_routed
  if {!$inserted} {
    break
  }
}
puts "Added $delayed branch delay buffers"

# Mean late clock arrival at register clock pins. With both scenes loaded
# the late arrival is the slow scene's.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Clock pins of the registers that capture a path from the other clock
proc crossing_pins {from to} {
  set pins {}
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
               -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set inst [get_cells -of_objects [get_property $path endpoint]]
    lappend pins {*}[get_pins -of_objects $inst -filter "is_clock"]
  }
  if {![llength $pins]} {
    error "no path from $from to $to"
  }
  return $pins
}

# Delay the earlier tree at its root until the crossing registers of both
# clocks see the same mean arrival within a buffer's delay
set core_pins [crossing_pins clk_axi clk_core]
set axi_pins [crossing_pins clk_core clk_axi]
puts "Crossing registers: [llength $core_pins] on clk_core, [llength $axi_pins] on clk_axi"
set added 0
set step 0.0
while 1 {
  set core_mean [mean_arrival $core_pins]
  set axi_mean [mean_arrival $axi_pins]
  set difference [expr {$core_mean - $axi_mean}]
  puts [format "Mean arrival clk_core %.3f clk_axi %.3f difference %.3f" $core_mean $axi_mean $difference]
  if {$added > 0} {
    set step [expr {($last_difference - abs($difference)) / $count}]
  }
  if {abs($difference) <= $balance_limit / 2.0 || $added >= 40} {
    break
  }

  # Stop once the difference changes sign within the limit, because one
  # buffer can step further than half the limit. SG13G2's step of 128 ps
  # against a 50 ps target alternated between the trees up to 40 buffers.
  if {$added > 0 && $difference * $last_signed < 0 && abs($difference) <= $balance_limit} {
    break
  }

  # Add one buffer first, then as many as the measured step calls for
  set count 1
  if {$step > 0} {
    set count [expr {max(1, int(abs($difference) / $step))}]
  }
  set clock [expr {$difference > 0 ? "clk_axi" : "clk_core"}]
  estimate_parasitics -placement
  for {set i 0} {$i < $count} {incr i} {
    set root_net [[$block findBTerm $clock] getNet]
    set root_buffer [[lindex [$root_net getITerms] 0] getInst]
    lassign [$root_buffer getLocation] x y
    insert_buffer -buffer_cell $delay_cell -net [get_nets [$root_net getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${clock}_balance_$added
    incr added
  }
  set last_difference [expr {abs($difference)}]
  set last_signed $difference
  estimate_routed
}
puts "Added $added balance buffers"

# Legalize the tree, widening the window where the tree's buffers crowd a
# flip-flop bank. SG13G2 failed within 100 um and 20 um on the intake's
# symbol banks (DPL-0036).
legalize $block {{100 20} {400 100}}
estimate_routed

# Upsize each clock gate whose output slew misses the register clock-pin
# limit, because a bank entry's gate drives its flip-flops without a leaf
# buffer. The limit applies at the typical corner and is held here at the
# slow one.
set upsized 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp $gate_size_pattern $master_name -> size flavour]} {
    continue
  }
  set slew [get_property [get_pins [$inst getName]/$gate_output_pin] slew_max]
  if {$slew <= $gate_slew_target} {
    continue
  }

  # Take the smallest size whose drive, scaled from this one, meets the target
  set needed [expr {$size * $slew / $gate_slew_target}]
  set chosen [lindex $gate_sizes end]
  foreach candidate [lreverse $gate_sizes] {
    if {$candidate >= $needed} {
      set chosen $candidate
    }
  }
  if {$chosen > $size} {
    replace_cell [$inst getName] [format $gate_cell_format $chosen $flavour]
    incr upsized
  }
}
puts "Upsized $upsized clock gates"
estimate_routed

# Read the constraints again, so that port budgets count from the tree's
# mean arrival
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc

# Leave timing repair to global routing, which repairs on the parasitics
# that the tree was balanced on. On placement estimates the balanced ASAP7
# tree read -228 ps of hold, and repairing that here would add buffers for
# misses that global routing does not see.
legalize $block {{100 20} {400 100}}
mirror_cells $block
check_placement -verbose

# Connect the new cells to the supplies
global_connect
check_supplies $block

# Report timing at both corners on global-route parasitics
estimate_routed
set after [slack_summary "Timing after the tree, on global-route parasitics"]
puts $after
set report [open $out/cts_timing.rpt w]
puts $report "$after\n"
close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $out/cts_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $out/cts_timing.rpt
report_clock_latency -digits 3 >> $out/cts_timing.rpt
report_design_area >> $out/cts_timing.rpt
report_design_area

write_db $out/6_cts.odb
