# Fill

source flow/open.tcl
read_db $out/8_eco.odb
set block [ord::get_db_block]

# Fill the empty sites with each Vt flavour's fillers and decaps, because
# an ASAP7 filler must match the implant of the cells beside it
switch $kit {
  asap7 {
    set fill_cells {}
    foreach flavour {R L SL} {
      foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
      }
    }
  }
  sg13g2 {
    set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
  }
}
filler_placement $fill_cells
global_connect
check_supplies $block
check_placement -verbose

write_db $out/9_fill.odb
