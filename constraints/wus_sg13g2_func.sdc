# Tricot-WUS on SG13G2, functional mode

# clocks
create_clock -name clk_core -period 5.42534 [get_ports clk_core]
create_clock -name clk_axi -period 10.85069 [get_ports clk_axi]

# test controls
# Hold scan enable and scan mode low, because the tester drives them only in shift.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/wus_sg13g2.sdc
