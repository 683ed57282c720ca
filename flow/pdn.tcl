# Power grid

source flow/open.tcl
read_db $out/2_floorplan.odb
set block [ord::get_db_block]

# Connect every cell to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

if {$kit eq "asap7"} {
  # Rails on M1 and M2
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

  # Straps on M8 along the long axis and on M9 across it, and nothing on M3
  # to M7, which carry signals. Each M8 strap is centered on a rail of its
  # own net, 19 rails from the other net's strap, and at 0.32 um it leaves
  # 0.09 um to the pads of the other net's stacks on the rails beside it.
  # VSS and VDD straps alternate every 2.7 um on M9. At 5.4 um the stacks'
  # worst static drop was 43% above that of the M5 and M6 straps they
  # replace, and at 2.7 um it is 28% below.
  add_pdn_stripe -grid core -layer M8 -width 0.32 -spacing 4.81 -pitch 10.8 -offset 2.7
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0

  # Connect the rails and the straps. The cut pitch keeps the vias between
  # M8 and M9 as far apart as the deck wants.
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  # Give M8 and M9 the extraction rules' resistance, which the platform leaves out
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
} else {
  # Rails on Metal1
  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins

  # Straps on Metal5 along the long axis and on TopMetal1 across it. Each
  # Metal5 strap lies midway between two rails, because one over a rail
  # blocks the via stacks that join the rails below it to TopMetal1. An
  # offset of 8.75 um put each strap 0.18 um from the Metal5 pad of such a
  # stack, under the deck's Metal5 space of 0.21 um (M5.b, 2,166 markers).
  add_pdn_stripe -grid core -layer Metal5 -width 1.4 -spacing 2.38 -pitch 37.8 -offset 9.45
  add_pdn_stripe -grid core -layer TopMetal1 -width 3.6 -spacing 3.6 -pitch 50.4 -offset 13.6

  # Connect the layers
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}
  add_pdn_connect -grid core -layers {Metal5 TopMetal1}
}
pdngen
if {$kit eq "asap7"} {
  source flow/asap7_stacks.tcl
  add_rail_stacks $block
}

check_supplies $block
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/3_pdn.odb
