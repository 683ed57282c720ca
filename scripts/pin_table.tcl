#!/usr/bin/env tclsh
# Pin tables from the LEF abstract

proc step {message} {
  puts stderr "pin_table: $message"
}

proc fail {message} {
  puts stderr "pin_table: FAIL $message"
  exit 1
}

if {[llength $argv] != 1} {
  fail "usage: tclsh scripts/pin_table.tcl build/LEVEL/views/LEVEL.lef"
}
set lef_file [lindex $argv 0]
if {![file readable $lef_file]} {
  fail "cannot read $lef_file"
}
set level [file rootname [file tail $lef_file]]

# Read the macro's size, pins and obstructions. A pin ends at END with its
# own name, a port or the obstructions at a bare END.
step "reading $lef_file"
set channel [open $lef_file]
set section ""
set pin ""
set layer ""
set pins {}
set obstructions {}
while {[gets $channel line] >= 0} {
  set words [regexp -all -inline {[^\s;]+} $line]
  switch -- [lindex $words 0] {
    MACRO {
      set macro [lindex $words 1]
    }
    SIZE {
      set width [lindex $words 1]
      set height [lindex $words 3]
    }
    PIN {
      set pin [lindex $words 1]
      set section pin
      lappend pins $pin
      set direction($pin) ""
      set use($pin) SIGNAL
      set shapes($pin) {}
    }
    OBS {
      set section obs
    }
    DIRECTION {
      if {$section eq "pin"} {
        set direction($pin) [string tolower [lindex $words 1]]
      }
    }
    USE {
      if {$section eq "pin"} {
        set use($pin) [lindex $words 1]
      }
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      set box [lrange $words end-3 end]
      if {$section eq "pin"} {
        lappend shapes($pin) [list $layer {*}$box]
      } elseif {$section eq "obs"} {
        lappend obstructions [list $layer {*}$box]
      }
    }
    END {
      if {$section eq "pin" && [lindex $words 1] eq $pin} {
        set section ""
      } elseif {$section eq "obs" && [llength $words] == 1} {
        set section ""
      }
    }
  }
}
close $channel
if {![info exists width] || ![info exists macro]} {
  fail "no MACRO with a SIZE in $lef_file"
}
step "macro $macro, $width x $height um, [llength $pins] pins, [llength $obstructions] obstruction shapes"

# port groups, first match wins
set groups {
  re_*      {RE stream}
  dec_*     {decision and interrupt}
  irq       {decision and interrupt}
  axi_*     {AXI4-Lite}
  clk_*     {clocks}
  rst_*     {resets}
  scan_en   {test control}
  scan_mode {test control}
  scan_in*  {scan data}
  scan_out* {scan data}
}

proc group_of {pin} {
  foreach {pattern group} $::groups {
    if {[string match $pattern [regsub {\[.*} $pin ""]]} {
      return $group
    }
  }
  fail "port $pin belongs to no group of the table; add it to the groups"
}

proc um {value} {
  format %.3f $value
}

# Compress bus bits into ranges, e.g. re_data[31:0].
proc port_names {pins} {
  set bases {}
  foreach pin [lsort -dictionary $pins] {
    if {[regexp {^(.*)\[(\d+)\]$} $pin -> base bit]} {
      dict lappend bases $base $bit
    } else {
      dict set bases $pin {}
    }
  }
  set names {}
  dict for {base bits} $bases {
    if {[llength $bits] == 0} {
      lappend names "``$base``"
      continue
    }
    set bits [lsort -integer -decreasing $bits]
    set ranges {}
    set high [lindex $bits 0]
    set low $high
    foreach bit [lrange $bits 1 end] {
      if {$bit == $low - 1} {
        set low $bit
      } else {
        lappend ranges [expr {$high == $low ? $high : "$high:$low"}]
        set high $bit
        set low $bit
      }
    }
    lappend ranges [expr {$high == $low ? $high : "$high:$low"}]
    lappend names "``$base\[[join $ranges ,]\]``"
  }
  join $names ", "
}

# Sort the signal pins into rows by group, direction, edge and layer. The
# position is the pin's center along its edge, from the west end or the
# south edge, and the shape is its size along the edge and into the die.
set tolerance 0.001
set rows {}
set supplies {}
foreach pin $pins {
  if {$use($pin) in {POWER GROUND}} {
    lappend supplies $pin
    continue
  }
  if {[llength $shapes($pin)] != 1} {
    fail "pin $pin has [llength $shapes($pin)] shapes, the table takes one"
  }
  lassign [lindex $shapes($pin) 0] layer x1 y1 x2 y2
  if {$y2 >= $height - $tolerance} {
    set edge north
  } elseif {$y1 <= $tolerance} {
    set edge south
  } elseif {$x1 <= $tolerance} {
    set edge west
  } elseif {$x2 >= $width - $tolerance} {
    set edge east
  } else {
    fail "pin $pin at ($x1, $y1) ($x2, $y2) lies on no edge"
  }
  if {$edge in {north south}} {
    set position [expr {($x1 + $x2) / 2.0}]
    set shape "[um [expr {$x2 - $x1}]] x [um [expr {$y2 - $y1}]]"
  } else {
    set position [expr {($y1 + $y2) / 2.0}]
    set shape "[um [expr {$y2 - $y1}]] x [um [expr {$x2 - $x1}]]"
  }
  set key [list [group_of $pin] $direction($pin) $edge $layer]
  dict lappend rows $key [list $pin $position $shape]
}
step "[dict size $rows] rows of signal pins, [llength $supplies] supply pins"

# Order the rows by group, inputs first, then by edge.
set group_order [lsort -unique -command {apply {{a b} {
  expr {[lsearch $::groups $a] - [lsearch $::groups $b]}
}}} [dict values $groups]]
set ordered {}
dict for {key members} $rows {
  lassign $key group pin_direction edge
  set rank [list [lsearch $group_order $group] [lsearch {input output inout} $pin_direction] [lsearch {north south west east} $edge]]
  lappend ordered [list [join $rank .] $key]
}
set ordered [lsort -dictionary -index 0 $ordered]

# signal pin table
puts ".. list-table:: Signal pins of $level (LEF abstract, $width x $height um)"
puts "   :header-rows: 1"
puts ""
puts "   * - Group"
puts "     - Ports"
puts "     - Dir"
puts "     - Edge"
puts "     - Layer"
puts "     - Pins"
puts "     - Centers along the edge (um)"
puts "     - Shape (um)"
foreach row $ordered {
  set key [lindex $row 1]
  lassign $key group pin_direction edge layer
  set members [dict get $rows $key]
  set positions [lmap member $members {lindex $member 1}]
  set low [tcl::mathfunc::min {*}$positions]
  set high [tcl::mathfunc::max {*}$positions]
  set axis [expr {$edge in {north south} ? "x" : "y"}]
  set span [expr {$low == $high ? "$axis [um $low]" : "$axis [um $low] to [um $high]"}]
  set sizes [lsort -unique [lmap member $members {lindex $member 2}]]
  puts "   * - $group"
  puts "     - [port_names [lmap member $members {lindex $member 0}]]"
  puts "     - $pin_direction"
  puts "     - $edge"
  puts "     - $layer"
  puts "     - [llength $members]"
  puts "     - $span"
  puts "     - [join $sizes {, }]"
}
puts ""

# Describe each supply net by its straps: direction, width, pitch and extent.
puts ".. list-table:: Supply pins of $level"
puts "   :header-rows: 1"
puts ""
puts "   * - Net"
puts "     - Layer"
puts "     - Straps"
puts "     - Width (um)"
puts "     - Pitch (um)"
puts "     - Extent (um)"
foreach pin $supplies {
  set layers [lsort -unique [lmap shape $shapes($pin) {lindex $shape 0}]]
  set widths {}
  set centers {}
  set runs {}
  foreach shape $shapes($pin) {
    lassign $shape layer x1 y1 x2 y2
    if {$y2 - $y1 > $x2 - $x1} {
      lappend runs "north to south"
      lappend widths [um [expr {$x2 - $x1}]]
      lappend centers [expr {($x1 + $x2) / 2.0}]
    } else {
      lappend runs "east to west"
      lappend widths [um [expr {$y2 - $y1}]]
      lappend centers [expr {($y1 + $y2) / 2.0}]
    }
  }
  set runs [lsort -unique $runs]
  if {[llength $runs] != 1} {
    fail "supply $pin has straps in both directions"
  }
  set centers [lsort -real $centers]
  set pitches {}
  foreach low [lrange $centers 0 end-1] high [lrange $centers 1 end] {
    lappend pitches [um [expr {$high - $low}]]
  }
  set pitches [lsort -real -unique $pitches]
  set boxes [lmap shape $shapes($pin) {lrange $shape 1 4}]
  set left [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  puts "   * - $pin"
  puts "     - [join $layers {, }]"
  puts "     - [llength $shapes($pin)], [lindex $runs 0]"
  puts "     - [join [lsort -unique $widths] {, }]"
  puts "     - [join $pitches {, }]"
  puts "     - x [um $left] to [um $right], y [um $bottom] to [um $top]"
}
puts ""

# Group the obstruction layers that share one set of boxes.
set blocked {}
foreach shape $obstructions {
  lassign $shape layer x1 y1 x2 y2
  dict lappend blocked $layer "([um $x1], [um $y1]) to ([um $x2], [um $y2])"
}
set by_boxes {}
dict for {layer boxes} $blocked {
  dict lappend by_boxes [join [lsort $boxes] {, }] $layer
}
puts ".. list-table:: Obstructions of $level"
puts "   :header-rows: 1"
puts ""
puts "   * - Layers"
puts "     - Boxes (um)"
dict for {boxes layers} $by_boxes {
  puts "   * - [join $layers {, }]"
  puts "     - $boxes"
}
step "wrote the tables of $level"
