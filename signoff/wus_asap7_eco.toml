# Tricot-WUS on ASAP7 after the leakage-recovery ECO
include = "signoff/wus_asap7_eco.limits.toml"
