# Final database and hand-off views

source flow/open.tcl
read_db $::env(FINAL_INPUT)
set block [ord::get_db_block]
file mkdir $out/views

# Write the database, DEF and netlists. The netlist leaves out the tap and
# fill cells, which carry no logic.
write_db $out/final.odb
write_def $out/final.def
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out/views/$level.v
write_verilog -include_pwr_gnd $out/views/${level}_power.v

# Write the abstract
write_abstract_lef -bloat_occupied_layers $out/views/$level.lef

# Extract parasitics with the kit's extraction rules
set rules [dict get [list asap7 $platform/rcx_patterns.rules sg13g2 $platform/rcx_patterns.rules] $kit]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $out/views/$level.spef
if {![file exists $out/views/$level.spef]} {
  error "no parasitics were written"
}
