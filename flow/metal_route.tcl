# Metal-only ECO: routing of the changed nets

source flow/open.tcl
set stage_start [clock seconds]

# Read the patched DEF, not a database, because on a database read from
# odb the router crashes once nets are made special
read_def $out/metal_patched.def
set block [ord::get_db_block]
set top_layer $::env(METAL_TOP_LAYER)

# Read the changed nets
set handle [open $out/metal_nets.txt]
set changed [dict create]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign [split $line "\t"] role name
  if {[$block findNet $name] eq "NULL"} {
    error "changed net $name is not in the patched DEF"
  }
  dict set changed $name 1
}
close $handle

# Take the offsets of each rectangle of a wire from its raw codes, in
# order, because the decoder's getRect has no Tcl form
proc wire_rects {wire} {
  set rects {}
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    if {([$wire getOpcode $index] & 0x1F) == 14} {
      lappend rects [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                       [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      incr index 3
    }
  }
  return $rects
}

# Copy a net's wire into special wires: segments and vias from its paths,
# and rectangles at the point that each follows
proc hold_wire {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes 0

  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
  }

  set rects [wire_rects $wire]
  if {[llength $rects]} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set index 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
      } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        lassign [lindex $rects $index] x1 y1 x2 y2
        odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
        incr index
        incr shapes
      }
    }
    if {$index != [llength $rects]} {
      error "[$net getName]: decoded $index of [llength $rects] rectangles"
    }
  }
  odb::dbWire_destroy $wire
  return $shapes
}

# Make every other net special, with its shapes as special wires, so that
# the router neither moves nor routes it. The detailed router otherwise
# reroutes neighbours and clock trunks, whatever their wire type.
set start [clock seconds]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr shapes [hold_wire $net]
  }
  $net setSpecial
  incr held
}
puts "Held $held nets as special, $shapes shapes, in [expr {[clock seconds] - $start}] s"

# Cover each spot where an earlier round's check found a violation on a
# changed net with a special wire of a net of its own. The router keeps no
# corner spacing to special wires (three M3 violations on the ASAP7 trial
# that it did not report), and it routed straight through a blockage.
set spots {}
if {[file exists $out/metal_keep_out.txt]} {
  set handle [open $out/metal_keep_out.txt]
  set spots [split [string trim [read $handle]] "\n"]
  close $handle
}
if {[llength $spots]} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {2 * [[[ord::get_db_tech] findLayer $top_layer] getPitch]}]
  set keep_out [odb::dbNet_create $block metal_eco_keep_out]
  $keep_out setSpecial
  set keep_out_wire [odb::dbSWire_create $keep_out ROUTED]
  foreach spot $spots {
    lassign [split $spot "\t"] layer_name x1 y1 x2 y2
    odb::dbSBox_create $keep_out_wire [[ord::get_db_tech] findLayer $layer_name] \
      [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
      [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}] NONE
  }
  puts "Covered [llength $spots] spots of earlier rounds"
}

# Route the changed nets below the frozen layers
set_routing_layers -signal $min_routing_layer-$top_layer
set start [clock seconds]
global_route -allow_congestion -verbose
puts "Global routing took [expr {[clock seconds] - $start}] s"

set start [clock seconds]
set report $out/metal_route_drc.rpt
file delete $report
detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
set violations [count_markers $report]
puts "Detailed routing took [expr {[clock seconds] - $start}] s, violations left: $violations"

# Write the routed nets, and fail on router violations
write_def $out/metal_routed.def
puts "Routing stage time [expr {[clock seconds] - $stage_start}] s"
if {$violations} {
  error "$violations router violations left, see $report"
}
