# Liberty timing model at one corner

source flow/open.tcl
set corner $::env(CORNER)

# Load only this corner, because a second corner's delays leak into the
# model when both are loaded
if {$corner ne "slow"} {
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
}
define_scene $corner -mode default -liberty [set ${corner}_libs]

read_db $out/final.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
read_spef $out/views/$level.spef

# Drive the inputs ideally, because the driving cell of the constraints
# would be counted into every arc of the model
set_drive 0 [all_inputs]

write_timing_model -scene $corner -library_name ${level}_$corner -cell_name [[ord::get_db_block] getName] $out/views/${level}_$corner.lib
puts "Wrote $out/views/${level}_$corner.lib"
