# Tricot-WUS on SG13G2, scan shift mode

# clocks
create_clock -name clk_core -period 40 [get_ports clk_core]
create_clock -name clk_axi -period 40 [get_ports clk_axi]

# test controls
# Scan enable is left free, so that the scan and the functional paths are
# both timed at the shift clock, and so are the paths from the scan_en port
# to every scan flip-flop and clock gate test enable, with the scan budget.

# Hold scan mode high, because shift runs with the reset synchronizers bypassed.
set_case_analysis 1 [get_ports scan_mode]

source constraints/wus_sg13g2.sdc
