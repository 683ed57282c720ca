# Tricot-WUS on ASAP7 after the leakage ECO, both modes

source constraints/wus_asap7.sdc
