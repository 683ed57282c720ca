# Cells by unit and kind

yosys -import
set out $::env(OUT)
source flow/$::env(KIT).tcl

# Read the kit's cells for their areas, then the synthesized netlist
foreach file $synth_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}
read_verilog $out/synth.v
hierarchy -top wus_top

# Kinds of cell, matched in this order
set kinds {
  flops {*DFF* *DHL* *DLL* sg13g2_df* sg13g2_sdf* sg13g2_dlh* sg13g2_dll*}
  clock_gates {ICG* sg13g2_*lgcp*}
  muxes {*MUX* sg13g2_mux*}
  arithmetic {FA* HA* MAJ* XOR* XNOR* sg13g2_xor* sg13g2_xnor*}
  buffers {BUF* HB* INV* CKINV* sg13g2_buf* sg13g2_inv* sg13g2_dlygate*}
}
proc kind_of {type} {
  foreach {kind patterns} $::kinds {
    foreach pattern $patterns {
      if {[string match $pattern $type]} {
        return $kind
      }
    }
  }
  return logic
}

# Count the cells of a selection, which stat leaves out when it is empty
proc cell_count {selection} {
  set modules [dict get [tee -q -s result.json stat -json {*}$selection] modules]
  if {![dict exists $modules \\wus_top]} {
    return 0
  }
  return [dict get $modules \\wus_top num_cells]
}

# Units by instance path. The synthesis maps each module on its own and
# names every cell after it, so the flat names keep the hierarchy.
set units [list \
  wus_intake {n:u_intake.*} \
  wus_noise {n:u_noise.*} \
  wus_sequencer {n:u_sequencer.*}]
set lane 0
while {[cell_count n:u_lane_$lane.*] > 0} {
  set prefix u_lane_$lane.u_lane
  set parts {}
  foreach part {refgen sincos rotator combiner} {
    lappend units "lane $lane, wus_$part" "n:$prefix.u_$part.*"
    lappend parts "n:$prefix.u_$part.*" %d
  }
  lappend units "lane $lane, wus_lane own cells" "n:$prefix.* $parts"
  incr lane
}
lappend units \
  wus_detector {n:u_detector.*} \
  {wus_axi_slave and wus_regs} {n:u_axi_slave.* n:u_regs.* %u} \
  {wus_reset_sync} {n:u_reset_core.* n:u_reset_axi.* %u}
set rest {*}
foreach {name selection} $units {
  append rest " $selection %d"
}
lappend units {top level} $rest {total} {*}

# Count cells and area of each unit by kind
set columns {flops clock_gates muxes arithmetic buffers logic}
set rows {}
foreach {name selection} $units {
  set counts [dict create]
  foreach column $columns {
    dict set counts $column 0
  }
  set statistics [tee -q -s result.json stat -json {*}$selection]
  set area 0.0
  set total 0
  dict for {type count} [dict get $statistics modules \\wus_top num_cells_by_type] {
    dict incr counts [kind_of $type] $count
    set area [expr {$area + $count * [rtlil::get_attr -string -mod $type area]}]
    incr total $count
  }
  lappend rows [list $name {*}[dict values $counts] $total [format [expr {$kit eq "asap7" ? "%.1f" : "%.0f"}] $area]]
  puts "$name: $total cells"
}

# Write the table in reStructuredText
set report [open $out/size_table.rst w]
puts $report ".. list-table::"
puts $report "   :header-rows: 1"
puts $report ""
set header {Unit Flip-flops {Clock gates} Multiplexers {XOR, XNOR, majority, adder} {Buffers, inverters} {Other logic} Cells {Area (um2)}}
foreach row [concat [list $header] $rows] {
  set first 1
  foreach field $row {
    if {[regexp {^(\d+)(\.\d+)?$} $field -> whole fraction]} {
      set field [regsub -all {(\d)(?=(\d{3})+$)} $whole {\1,}]$fraction
    }
    puts $report [expr {$first ? "   * - $field" : "     - $field"}]
    set first 0
  }
}
close $report
puts "Wrote $out/size_table.rst"
