# Liberty timing model at one corner

# Read the kit with this corner's Liberty alone, because a second corner's
# delays and conditions leak into the model when both are loaded
source flow/$::env(KIT).tcl
set level $::env(LEVEL)
set out $::env(OUT)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
suppress_message STA 1212
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}

read_db $out/final.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
read_spef $out/views/$level.spef

# Drive the inputs ideally, because the driving cell of the constraints
# would be counted into every arc of the model
set_drive 0 [all_inputs]

write_timing_model -library_name ${level}_$corner -cell_name [[ord::get_db_block] getName] $out/views/${level}_$corner.lib
puts "Wrote $out/views/${level}_$corner.lib"
