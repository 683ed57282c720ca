# Synthesis

yosys -import
set level $::env(LEVEL)
set out $::env(OUT)
source flow/$::env(KIT).tcl

# Read the kit's cells as black boxes
foreach file $synth_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

# Read the RTL, with the kit's wrappers
set rtl_files [concat [lsort [glob rtl/*.sv]] [lsort [glob rtl/$kit/*.sv]]]
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top wus_top -G LANES=$lanes {*}$rtl_files
setattr -unset init
hierarchy -check -top wus_top

# Map each module on its own, so that every cell keeps its instance path
# after flattening and placement can find the lanes by name.
synth -top wus_top -run :fine
synth -top wus_top -run fine:check -noabc
opt -purge

# Name each flip-flop after its register
splitnets
yosys rename -wire {t:$_*DFF*}
yosys rename -wire {t:$_*DLATCH*}

# Map flip-flops
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set flop_lib_args {}
foreach file $flop_libs {
  lappend flop_lib_args -liberty $file
}
dfflibmap {*}$flop_lib_args {*}$dont_use_args
opt

# Map logic
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load"
close $constraints
set lib_args {}
foreach file $synth_libs {
  lappend lib_args -liberty $file
}
abc -script flow/abc.script -D $abc_period -constr $out/abc.constr {*}$lib_args {*}$dont_use_args

# Name the mapped cells, so that flattening prefixes them with their instance path
yosys rename -enumerate -pattern cell_% t:*
flatten
opt_clean -purge
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
check -assert -mapped

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# Count cells and area by kind
set kinds {
  flops {*DFF* *SDF* sg13g2_df* sg13g2_sdf*}
  clock_gates {ICG* sg13g2_*lgcp*}
  buffers {BUF* HB* sg13g2_buf_* sg13g2_dlygate*}
  ties {TIE* sg13g2_tie*}
}
set totals [dict create all {0 0.0} logic {0 0.0}]
foreach kind [dict keys $kinds] {
  dict set totals $kind {0 0.0}
}
set statistics [tee -q -s result.json stat -json]
dict for {type count} [dict get $statistics design num_cells_by_type] {
  set area [expr {$count * [rtlil::get_attr -string -mod $type area]}]
  set found logic
  dict for {kind patterns} $kinds {
    foreach pattern $patterns {
      if {[string match $pattern $type]} {
        set found $kind
      }
    }
  }
  foreach key [list all $found] {
    lassign [dict get $totals $key] sum_count sum_area
    dict set totals $key [list [expr {$sum_count + $count}] [expr {$sum_area + $area}]]
  }
}
set report [open $out/synth.stat w]
puts $report [format "%-12s %8s %12s" kind cells area_um2]
foreach key {all logic flops clock_gates buffers ties} {
  lassign [dict get $totals $key] count area
  puts $report [format "%-12s %8d %12.1f" $key $count $area]
}
close $report
