# Tricot-WUS on ASAP7 after the leakage ECO, scan shift mode

source constraints/wus_asap7_shift.sdc
