# Tricot-WUS on ASAP7 after the leakage-recovery ECO: the same limits as the closed design
include = "signoff/wus_asap7.limits.toml"
