# Tricot-WUS on ASAP7 after the leakage ECO, functional mode

source constraints/wus_asap7_func.sdc
