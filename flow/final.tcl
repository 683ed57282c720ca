# Final database

source flow/open.tcl
read_db $::env(FINAL_INPUT)

# Write the database and the DEF that the GDS is streamed from
write_db $out/final.odb
write_def $out/final.def
