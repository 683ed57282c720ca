# Tricot-WUS on SG13G2, scan shift mode

# clocks
create_clock -name clk_core -period 40 [get_ports clk_core]
create_clock -name clk_axi -period 40 [get_ports clk_axi]

# test controls
# Hold scan enable and scan mode high, because shift runs with every chain open and the reset synchronizers bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/wus_sg13g2.sdc
