# Layout picture data

set out $::env(OUT)
read_db $out/$::env(STAGE).odb
set block [ord::get_db_block]
set stream [open $::env(PICTURE_DATA) w]

# Write the die and core outlines
set die [$block getDieArea]
set core [$block getCoreArea]
puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $stream "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# Write each cell's box with the unit that it belongs to
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[regexp {^(u_lane_[0-9]+)\.} $name -> unit]} {
  } elseif {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
  } else {
    set unit other
  }
  set box [$inst getBBox]
  puts $stream "cell $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Write the supply straps of the top layers
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {[lsearch -exact $::env(PICTURE_LAYERS) $layer] >= 0} {
        puts $stream "strap $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
      }
    }
  }
}

# Write the pins
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $stream "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $stream
puts "picture: wrote $::env(PICTURE_DATA)"
