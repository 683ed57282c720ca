# Parasitic extraction as at sign-off

source flow/$::env(KIT).tcl
read_db $::env(EXTRACT_DB)

# Take sign-off's via resistances
set tech [ord::get_db_tech]
dict for {layer ohms} $cut_resistance {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(EXTRACT_SPEF)
