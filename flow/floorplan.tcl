# Floorplan

source flow/open.tcl
read_db $out/1_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell area, scan flip-flops included
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Take the core fixed at RTL freeze. The specification derives it from the
# first synthesis at the planned utilization and the outline ratio, and a
# later RTL change must not move the macro's outline.
lassign $core_size core_width core_height
set m $core_margin
set rows [expr {int(round($core_height / $row_height))}]
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_width [expr {double([$found getWidth]) / $dbu}]
  }
}
set die_width [expr {$core_width + 2 * $m}]
set die_height [expr {$core_height + 2 * $m}]
puts [format "Cell area %.1f um2, core %.3f x %.3f um at %.1f%%, die %.3f x %.3f um" $cell_area \
  $core_width $core_height [expr {100 * $cell_area / $core_width / $core_height}] $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $track_settings

# Split the core into columns from west to east: a west end for clock,
# reset and scan entry, the western lanes, the center units and the
# eastern lanes, each as wide as its share of the cell area. The area
# counts the site of padding that placement keeps at each side of a cell,
# because a unit of small cells, such as the sequencer's multiplexers, needs
# more room than its bare area.
proc group_area {block patterns} {
  global site_width
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set master [$inst getMaster]
        set width [expr {double([$master getWidth]) / $dbu + 2 * $site_width}]
        set area [expr {$area + $width * [$master getHeight] / $dbu}]
        break
      }
    }
  }
  return $area
}

# The center column is cut into two bands: intake, noise and the sequencer,
# which reads the intake's symbol banks, under the re_ pins in the south,
# and detector, AXI slave and registers under the north pins. A single
# center fence left its middle nearly empty and packed the corners to 90-100%
# density, where global routing overflowed. A band of the sequencer alone
# came out at 94% of placement's inflated area against 74% for the others.
set center_bands {
  center_south {u_intake.* u_noise.* u_sequencer.*}
  center_north {u_detector.* u_axi_slave.* u_regs.*}
}
set columns {}
for {set lane 0} {$lane < $lanes / 2} {incr lane} {
  lappend columns lane_$lane [list u_lane_$lane.*]
}
lappend columns center [concat {*}[dict values $center_bands]]
for {set lane [expr {$lanes / 2}]} {$lane < $lanes} {incr lane} {
  lappend columns lane_$lane [list u_lane_$lane.*]
}

set west_share 0.03
set grouped_area 0.0
dict for {name patterns} $columns {
  dict set column_area $name [group_area $block $patterns]
  set grouped_area [expr {$grouped_area + [dict get $column_area $name]}]
}

# Fence a group of instances in a box given in um
proc fence {block name patterns x y x_end y_end} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round($x_end * $dbu)}] [expr {round($y_end * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "fence $name matches no instance"
  }
}

set x [expr {$m + $west_share * $core_width}]
dict for {name patterns} $columns {
  set width [expr {(1 - $west_share) * $core_width * [dict get $column_area $name] / $grouped_area}]
  set x_end [expr {$x + $width}]
  dict set column_span $name [list $x $x_end]
  puts [format "Column %-8s %8.1f um2  x %.2f to %.2f um" $name [dict get $column_area $name] $x $x_end]

  # Fence a lane whole, and the center band by band on whole rows
  if {$name ne "center"} {
    fence $block $name $patterns $x $m $x_end [expr {$m + $core_height}]
  } else {
    set y $m
    dict for {band band_patterns} $center_bands {
      set band_rows [expr {round($rows * [group_area $block $band_patterns] / [dict get $column_area center])}]
      set y_end [expr {$band eq "center_north" ? $m + $core_height : $y + $band_rows * $row_height}]
      puts [format "Band   %-13s y %.2f to %.2f um" $band $y $y_end]
      fence $block $band $band_patterns $x $y $x_end $y_end
      set y $y_end
    }
  }
  set x $x_end
}

# Place pins by interface: the RE stream on the south edge and the AXI,
# decision and interrupt ports on the north edge, both over the center
# column; clock, reset and scan on the west edge.
proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    error "no port matches $patterns"
  }
  return $names
}

lassign [dict get $column_span center] center_west center_east
dict for {side patterns} $pin_sides {
  set range *
  if {$side eq "top" || $side eq "bottom"} {
    set range [format "%.3f-%.3f" $center_west $center_east]
  }
  set_io_pin_constraint -region $side:$range -pin_names [ports_matching $block $patterns]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Insert tap cells
if {$tap_cell ne ""} {
  tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
}

write_db $out/2_floorplan.odb
